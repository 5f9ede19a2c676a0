source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEW_DIR)
set out [open $::env(READBACK_OUT) w]

# slack at every port that is not a clock, each edge apart
proc port_slacks { out kind {names *} } {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_name $source }]
  }
  foreach name [lsort -dictionary [lmap port [get_ports $names] { get_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if { $direction ni {input output} || $name in $clock_ports } {
      continue
    }
    set figures {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend figures [get_property $port $property]
    }
    puts $out "$kind\t$name\t$direction\t[join $figures \t]"
  }
}

# A reset's own bound ignores clock latency, which an arc of the model can't
# do. Its recovery and removal are compared against its clock instead.
proc reset_slacks { out } {
  foreach {reset clock} $::env(READBACK_RESETS) {
    unset_path_exceptions -from [get_ports $reset]
    set_input_delay 0 -clock $clock [get_ports $reset]
  }
  port_slacks $out reset [dict keys $::env(READBACK_RESETS)]
}

proc read_netlist { } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_verilog $::views/dru.v
  link_design dru
}

# The hand-off constraints are read as a receiving team reads them: with no
# sign-off variables in the environment and no file that they may source.
proc read_handoff { path } {
  foreach name [array names ::env SIGNOFF_*] {
    unset ::env($name)
  }
  rename ::source ::readback_source
  proc ::source { args } {
    error "the hand-off constraints source [lindex $args end]"
  }
  set failed [catch { read_sdc $path } message]
  rename ::source {}
  rename ::readback_source ::source
  if { $failed } {
    error $message
  }
  foreach name {at_mean_arrival mean_clock_arrival} {
    if { [info commands $name] != "" } {
      error "$name is defined after reading $path"
    }
  }
}

switch $::env(READBACK) {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $views/dru.lef
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster dru]
    puts $out "size\t[expr {double([$master getWidth]) / $dbu}]\t[expr {double([$master getHeight]) / $dbu}]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $out "pin\t[$mterm getName]\t[$mterm getSigType]\t[$mterm getIoType]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        }
      }
    }
    foreach box [$master getObstructions] {
      puts $out "obs\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }

  flat {
    read_netlist
    puts $out "cells\t[llength [get_cells *]]"
    read_spef $views/dru_$::env(CORNERS).spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set kind ""
    foreach line [split $annotation "\n"] {
      if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
        puts $out "annotation\t$kind\t$count"
      } elseif { [regexp {^\s+(\S+)$} $line -> pin] } {
        puts $out "driver\t$kind\t$pin"
      }
    }

    # Ports count from the edge of their clock at the port, as they do for
    # the model: the copy of the hand-off constraints has no reference pins.
    read_handoff $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
    port_slacks $out port

    # Constraints of the ports alone for the model session, with the
    # design's derates as a top would set them
    write_sdc -no_timestamp $::env(READBACK_OUT).sdc
    set source [open $::env(READBACK_OUT).sdc]
    set lines [split [string map [list "\\\n" " "] [read $source]] "\n"]
    close $source
    set target [open $::env(READBACK_PORTS_SDC) w]
    set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load
      set_max_delay set_min_delay set_false_path set_case_analysis set_timing_derate}
    foreach line $lines {
      if { [regexp {^(\S+)\s} $line -> command] && $command in $kept && ![regexp {get_(pins|cells|nets|lib_cells)} $line] } {
        puts $target $line
      }
    }
    close $target
    reset_slacks $out
  }

  model {
    read_liberty $views/dru_$::env(CORNERS).lib

    # a top that holds the model alone, port for port
    set buses {}
    set singles {}
    foreach pin [get_lib_pins */dru/*] {
      set name [get_property $pin name]
      set direction [get_property $pin direction]
      if { $direction ni {input output} } {
        continue
      }
      if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
      } else {
        lappend singles $name
        dict set directions $name $direction
      }
    }
    set wrapper [open $::env(READBACK_OUT).v w]
    puts $wrapper "module dru_top ([join [concat [dict keys $buses] $singles] {, }]);"
    dict for {bus bits} $buses {
      puts $wrapper "  [dict get $directions $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    }
    foreach name $singles {
      puts $wrapper "  [dict get $directions $name] $name;"
    }
    puts $wrapper "  dru block ([join [lmap name [concat [dict keys $buses] $singles] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $::env(READBACK_OUT).v
    link_design dru_top

    read_sdc $::env(READBACK_PORTS_SDC)
    port_slacks $out port
    reset_slacks $out
  }

  sdc {
    read_netlist
    read_spef $views/dru_$::env(CORNERS).spef
    read_handoff $::env(READBACK_SDC)
    foreach clock [all_clocks] {
      puts $out "clock\t$::env(READBACK_MODE)\t[get_name $clock]\t[get_property $clock period]"
    }
    write_sdc -no_timestamp $::env(READBACK_OUT).sdc
  }

  reference {
    read_netlist
    read_spef $views/dru_$::env(CORNERS).spef
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(READBACK_MODE)
    read_sdc $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(READBACK_OUT).sdc
  }
}

puts $out "end"
close $out
