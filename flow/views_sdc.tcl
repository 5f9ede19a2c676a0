source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
read_spef $::env(VIEW_DIR)/dru_$corner.spef

# The mode is read as sign-off reads it after the tree, and written out as
# it is read: files of the constraints folder inline, the helper left out,
# each budget reference replaced by the register that it chose here.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set folder [file normalize $::env(VIEW_SDC_SOURCE)]
set handoff {}
set propagated 0

proc resolve_file { path } {
  set saved [info script]
  info script $path
  set source [open $path]
  set text [read $source]
  close $source
  resolve_text $text $path
  info script $saved
}

proc resolve_text { text origin } {
  set command ""
  foreach line [split [string trimright $text "\n"] "\n"] {
    if { $command == "" && ([string trim $line] == "" || [regexp {^\s*#} $line]) } {
      lappend ::handoff $line
      continue
    }
    append command $line "\n"
    if { [info complete $command] } {
      resolve_command [string trimright $command "\n"] $origin
      set command ""
    }
  }
  if { $command != "" } {
    error "views sdc: $origin ends inside a command"
  }
}

proc resolve_command { command origin } {
  if { [regexp {^\s*source\s+(.+)$} $command -> target] } {
    set path [file normalize [uplevel #0 [list subst $target]]]
    if { [file dirname $path] == $::folder } {
      lappend ::handoff ""
      resolve_file $path
      lappend ::handoff ""
    } else {
      uplevel #0 [list source $path]
    }
    return
  }

  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock] } {
    set words [uplevel #0 [list at_mean_arrival $clock]]
    uplevel #0 [list set $name $words]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      error "views sdc: $origin: the budgets of $clock have no reference register ($words)"
    }
    set pin [get_full_name [lindex $words $at+1]]
    if { !$::propagated } {
      lappend ::handoff "" "# clocks propagated through the built tree" "set_propagated_clock \[all_clocks\]" ""
      set ::propagated 1
    }
    lappend ::handoff "# $clock budgets count from the register nearest the tree's mean arrival at the $::corner corner" \
      "set $name \[list [lrange $words 0 $at-1] -reference_pin \[get_pins [list $pin]\]\]"
    return
  }

  # the folder of the constraints, which the inlined files no longer need
  if { [string match {*info script*} $command] } {
    uplevel #0 $command
    return
  }

  if { [regexp {^\s*if\s} $command] } {
    if { [catch { llength $command } count] || $count != 3 } {
      error "views sdc: $origin: only a plain if without else is resolved: $command"
    }
    if { [uplevel #0 [list expr [lindex $command 1]]] } {
      set body [split [string trim [lindex $command 2] "\n"] "\n"]
      set indent [tcl::mathfunc::min {*}[lmap line $body {
        expr {[string trim $line] == "" ? 99 : [string length $line] - [string length [string trimleft $line]]}
      }]]
      resolve_text [join [lmap line $body { string range $line $indent end }] "\n"] $origin
    }
    return
  }

  uplevel #0 $command
  lappend ::handoff $command
}

resolve_file $folder/$mode.sdc

# one blank line between groups, none at either end
set lines {}
foreach line $handoff {
  if { [string trim $line] == "" && ([llength $lines] == 0 || [lindex $lines end] == "") } {
    continue
  }
  lappend lines [string trimright $line]
}
if { [lindex $lines end] == "" } {
  set lines [lrange $lines 0 end-1]
}

foreach line $lines {
  if { [regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|::env\(} $line] } {
    error "views sdc: the $mode constraints still need the helper or the environment: $line"
  }
}

set target [open $::env(VIEW_DIR)/dru_${mode}_$corner.sdc w]
puts $target "# dru, mode $mode at the $corner corner, with the port budgets resolved on the final layout"
puts $target ""
puts $target [join $lines "\n"]
close $target
puts "views sdc: $mode at $corner written"
