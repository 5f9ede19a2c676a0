# Slack of the paths that revision 2 changes, on a layout with the
# parasitics of its sign-off timing run.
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

# The nets that the change reads, from its record: a spare's inputs that
# are not nets of its own. Paths through them are those that it changes, in
# the base and in revision 2 alike.
set record [open $::env(CHANGED_RECORD)]
set groups {}
foreach line [split [read $record] \n] {
  if { [regexp {^spare spare_(\d\d)_\S+ \S+: (.*) -> } $line -> cluster inputs] } {
    foreach input $inputs {
      set net [lindex [split $input =] 1]
      if { ![string match rev2_* $net] } {
        dict lappend groups "cluster $cluster" $net
      }
    }
  }
}
close $record
if { [dict size $groups] == 0 } {
  error "changed paths: the record names no spare"
}

set out [open $::env(CHANGED_REPORT) w]
puts $out [format "%-11s %4s %-5s %-12s %8s  %s" change nets check scene slack_ps "worst path"]
dict for {group names} $groups {
  set nets [get_nets [lsort -unique $names]]
  if { [llength $nets] != [llength [lsort -unique $names]] } {
    error "changed paths: not every net of $group is in the layout"
  }
  foreach side {max min} {
    set worst ""
    foreach scene [sta::scenes] {
      foreach path [sta::find_timing_paths -through $nets -path_delay $side -group_path_count 1 -scenes [list $scene]] {
        set slack [expr {[$path slack] * 1e12}]
        if { $worst == "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [$scene name] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
      }
    }
    if { $worst == "" } {
      error "changed paths: $group has no timed [expr {$side == "max" ? "setup" : "hold"}] path"
    }
    lassign $worst slack scene start end
    puts $out [format "%-11s %4d %-5s %-12s %8.1f  %s to %s" $group [llength $nets] \
      [expr {$side == "max" ? "setup" : "hold"}] $scene $slack $start $end]
  }
}
close $out
