source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
}

# the index stage: per-bank index copies, bank number and column of each lane
set report $::env(INDEX_REPORT)
file mkdir [file dirname $report]
set stream [open $report w]
foreach group {entry_select index_bank index_column} {
  set pins [get_pins -quiet -hierarchical u_front.u_check.g_lane*${group}*/D]
  if { [llength $pins] == 0 } {
    close $stream
    error "index slack: no register pins for $group"
  }
  set worst ""
  foreach path [sta::find_timing_paths -path_delay max -to $pins -corner slow -group_path_count 1] {
    set worst [expr {[$path slack] * 1e12}]
  }
  if { $worst == "" } {
    close $stream
    error "index slack: no timed path into $group"
  }
  puts $stream [format "index slack: %-13s %4d pins, worst setup %7.1f ps" $group [llength $pins] $worst]
}

# enables of the window's clock gates
set pins [get_pins -quiet -hierarchical u_front.u_window.*u_icg/ENA]
if { [llength $pins] == 0 } {
  close $stream
  error "index slack: no gate enables in the window"
}
set worst ""
foreach path [sta::find_timing_paths -path_delay max -to $pins -corner slow -group_path_count 1] {
  set worst [expr {[$path slack] * 1e12}]
}
if { $worst == "" } {
  close $stream
  error "index slack: no timed path into the gate enables"
}
puts $stream [format "index slack: %-13s %4d pins, worst setup %7.1f ps" gate_enable [llength $pins] $worst]
close $stream
report_checks -corner slow -path_delay max -to [get_pins -hierarchical u_front.u_check.g_lane*index_bank*/D] \
  -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner slow -path_delay max -to $pins -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
