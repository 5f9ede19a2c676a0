# Slack of the paths that revision 2 changes, on a layout with the
# parasitics of its sign-off timing run: the record banks' fill fields, the
# ID register's two low read bits and IDCODE bit 28.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANGED_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $::env(TIMER_SETTINGS_TCL)

foreach scene [sta::scenes] {
  set name [$scene name]
  set file [expr {[string match *fast $name] ? "FF.spef" : "SS.spef"}]
  read_spef -corner $name [file join $::env(CHANGED_SPEF_DIR) $file]
}

# fill (bits 11 to 0) and class (13 and 12) of every record bank entry
set fill_pins {}
foreach bank {0 1} {
  foreach pin [get_pins -quiet "u_back.u_output.g_bank\\\[$bank\\\].g_entry\\\[*\\\].entry_fill\\\[*\\\]*/D"] {
    if { [regexp {entry_fill\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> bit] && $bit < 14 } {
      lappend fill_pins $pin
    }
  }
}
set groups [list \
  "record fill and class" $fill_pins \
  "ID register bits 1 and 0" [get_pins -quiet {u_apb_regs.response_data\[0\]*/D u_apb_regs.response_data\[1\]*/D}] \
  "IDCODE bit 28" [get_pins -quiet {u_tap.dr_shift\[28\]*/D}]]

set out [open $::env(CHANGED_REPORT) w]
puts $out [format "%-26s %5s %-14s %8s  %s" group pins scene slack_ps "worst startpoint"]
foreach {group pins} $groups {
  if { [llength $pins] == 0 } {
    error "changed paths: no endpoints for $group"
  }
  foreach side {max min} {
    set worst ""
    foreach scene [sta::scenes] {
      foreach path [sta::find_timing_paths -to $pins -path_delay $side -group_path_count 1 -scenes [list $scene]] {
        set slack [expr {[$path slack] * 1e12}]
        if { $worst == "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [$scene name] [get_full_name [$path startpoint]]]
        }
      }
    }
    if { $worst == "" } {
      error "changed paths: $group has no timed $side path"
    }
    lassign $worst slack scene start
    puts $out [format "%-26s %5d %-14s %8.1f  %s (%s)" $group [llength $pins] $scene $slack $start \
      [expr {$side == "max" ? "setup" : "hold"}]]
  }
}
close $out
