source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {HOLD_SETUP_ODB HOLD_SETUP_SPEF_SLOW} {
  if { ![file isfile $::env($name)] } {
    error "hold setup: $name $::env($name) is missing"
  }
}
read_db $::env(HOLD_SETUP_ODB)

# every mode at the slow corner, with the sign-off run's parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set slow {}
foreach scene [sta::scenes] {
  if { [string match *slow [$scene name]] } {
    read_spef -corner [$scene name] $::env(HOLD_SETUP_SPEF_SLOW)
    lappend slow $scene
  }
}
report_scene_slack

# worst setup path through the output of each hold buffer
set out [open $::env(HOLD_SETUP_FILE) w]
puts $out "layout\t$::env(HOLD_SETUP_ODB)"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![regexp {^hold[0-9]+$} $name] } {
    continue
  }
  incr count
  set worst ""
  foreach path [sta::find_timing_paths -path_delay max -through [get_pins $name/Y] -scenes $slow \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [$path pin]] [get_full_name [[lindex [$path points] 0] pin]]]
    }
  }
  if { $worst == "" } {
    puts $out "untimed\t$name"
  } else {
    puts $out [format "setup\t%s\t%.2f\t%s\t%s" $name {*}$worst]
  }
}
puts $out "holds\t$count"
puts $out "end"
close $out
