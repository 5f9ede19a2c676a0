source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {HOLD_BEFORE_ODB HOLD_BEFORE_ENDS} {
  if { ![file isfile $::env($name)] } {
    error "hold before: $name $::env($name) is missing"
  }
}
read_db $::env(HOLD_BEFORE_ODB)
set block [ord::get_db_block]

proc signal_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm is${direction}Signal] } {
      return $iterm
    }
  }
  error "hold before: [$inst getName] has no [string tolower $direction] pin"
}

# The buffers that the repair inserted are taken out again, each load moved
# back onto the net that drives the buffer, so that the layout is the one
# that the repair saw, but for the cells that it moved.
set removed 0
if { $::env(HOLD_BEFORE_REMOVE) != "" } {
  set stream [open $::env(HOLD_BEFORE_REMOVE)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "hold before: no buffer $name in $::env(HOLD_BEFORE_ODB)"
    }
    set input [[signal_iterm $inst Input] getNet]
    set output [[signal_iterm $inst Output] getNet]
    if { $input == "NULL" || $output == "NULL" } {
      error "hold before: $name is not connected"
    }
    if { [llength [$output getBTerms]] > 0 } {
      error "hold before: $name drives a port"
    }
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "hold before: $removed buffers taken out"

# every mode at both corners, as the repairs time them
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_wire_rc -clock -layer M5
switch $::env(HOLD_BEFORE_PARASITICS) {
  spef {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set file [expr {[string match *fast $name] ? "FF.spef" : "SS.spef"}]
      read_spef -corner $name [file join $::env(HOLD_BEFORE_SPEF_DIR) $file]
    }
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
      -congestion_report_file [file join [file dirname $::env(HOLD_BEFORE_FILE)] congestion.rpt]
    estimate_parasitics -global_routing
  }
  default {
    error "hold before: unknown parasitics $::env(HOLD_BEFORE_PARASITICS)"
  }
}
report_scene_slack

# ends: one pin or port a line
set stream [open $::env(HOLD_BEFORE_ENDS)]
set ends {}
foreach name [split [string trim [read $stream]] \n] {
  set object [get_pins -quiet [string map {\\ \\\\} $name]]
  if { [llength $object] == 0 } {
    set object [get_ports -quiet [string map {\\ \\\\} $name]]
  }
  if { [llength $object] != 1 } {
    error "hold before: $name matches [llength $object] pins"
  }
  dict set ends [get_full_name $object] $name
}
close $stream
set objects {}
dict for {full name} $ends {
  lappend objects [expr {[string first / $full] >= 0 ? [get_pins [string map {\\ \\\\} $name]] : [get_ports $name]}]
}

# worst hold path into each end in every scene
set out [open $::env(HOLD_BEFORE_FILE) w]
puts $out "layout\t$::env(HOLD_BEFORE_ODB)\t$::env(HOLD_BEFORE_PARASITICS)\t$removed"
foreach scene [sta::scenes] {
  set timed 0
  foreach path [sta::find_timing_paths -path_delay min -to $objects -scenes [list $scene] \
                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set full [get_full_name [$path pin]]
    if { ![dict exists $ends $full] } {
      continue
    }
    puts $out [format "slack\t%s\t%s\t%.2f\t%s" [dict get $ends $full] [$scene name] \
      [expr {[$path slack] * 1e12}] [get_full_name [[lindex [$path points] 0] pin]]]
    incr timed
  }
  puts $out "scene\t[$scene name]\t$timed"
}
puts $out "ends\t[dict size $ends]"
puts $out "end"
close $out
