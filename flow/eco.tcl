source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# every mode at the slow and the fast corner, as sign-off times them
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# The sign-off run's parasitics of this database, which the Makefile has
# matched to it, serve every mode of their corner.
foreach scene [sta::scenes] {
  set name [$scene name]
  set file [expr {[string match *fast $name] ? "FF.spef" : "SS.spef"}]
  read_spef -corner $name [file join $::env(ECO_SPEF_DIR) $file]
}
report_scene_slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells and pins before the edit
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -allow_setup_violations

# A port budget counts from the register nearest the clock's mean arrival,
# which this session finds over several scenes and sign-off within one. In
# the test modes that put paths from the inputs about 3 ps lower at
# sign-off, so paths from the ports get a margin of their own.
set modes {func bist tap shift capture}
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -from [all_registers -clock_pins]
}
repair_timing -hold -hold_margin $::env(ECO_PORT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -allow_setup_violations
foreach mode $modes {
  set_mode $mode
  unset_path_exceptions -hold -from [all_registers -clock_pins]
}
set_mode func
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net that gained, lost or moved a pin
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $touched]] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_scene_slack

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
