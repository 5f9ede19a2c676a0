source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $::env(TIMER_SETTINGS_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics as the stage has them
switch $::env(STAGE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  spef {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(STAGE_SPEF)
    }
  }
}

# cell area and the share of hold buffers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "cells %.1f um2, hold buffers %d with %.1f um2 (%.2f %% of cell area)" \
  $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $out "worst slack by mode and corner (ps)"
report_scene_slack $out
close $out

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report

# worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -corner slow -path_delay min -group_path_count 2 -digits 1 >> $report
report_checks -corner slow -path_delay max -to [get_ports scan_out*] -group_path_count 3 -digits 1 >> $report
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -digits 1 >> $report
