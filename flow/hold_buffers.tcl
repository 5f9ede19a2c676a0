read_db $::env(HOLD_BUFFERS_ODB)
set block [ord::get_db_block]

# The hold repair names each cell that it inserts hold<N>, whatever cell it
# is sized to later.
set holds {}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend holds $inst
  }
}

proc single_input { inst } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# launch: back through buffers and inverters to the register, port or gate
# that drives the chain
proc launch { inst } {
  set seen {}
  while { 1 } {
    set net [input_net $inst]
    if { $net == "NULL" } {
      return [list none -]
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list none -]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      return [list macro [pin_name $driver]]
    }
    if { [$master isSequential] } {
      return [list register [pin_name $driver]]
    }
    if { ![single_input $inst] || [dict exists $seen [$inst getName]] } {
      return [list logic [pin_name $driver]]
    }
    dict set seen [$inst getName] 1
  }
}

# Endpoints: forward through the combinational fanout to the register, macro
# and port inputs that it ends at.
set cone_limit 10000
set out [open $::env(HOLD_BUFFERS_FILE) w]
puts $out "layout\t$::env(HOLD_BUFFERS_ODB)"
foreach inst $holds {
  lassign [launch $inst] launch_kind launch_pin
  puts $out "hold\t[$inst getName]\t[[$inst getMaster] getName]\t$launch_kind\t$launch_pin"
  set queue {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  set visited {}
  set cells 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      puts $out "endpoint\t[$inst getName]\tport\t[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [$master isBlock] } {
        puts $out "endpoint\t[$inst getName]\tmacro\t[pin_name $iterm]"
      } elseif { [regexp {^ICG} [$master getName]] } {
        puts $out "endpoint\t[$inst getName]\tgate\t[pin_name $iterm]"
      } elseif { [$master isSequential] } {
        puts $out "endpoint\t[$inst getName]\tregister\t[pin_name $iterm]"
      } elseif { ![dict exists $visited [$load getName]] } {
        dict set visited [$load getName] 1
        if { [incr cells] > $cone_limit } {
          error "the fanout of [$inst getName] passes more than $cone_limit cells"
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
# Register to register hops through buffers and inverters alone, scan hops
# most of them, with the hold buffers on each, so that the share of hops that
# needed one can be set against the clock tree.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    set on_hop {}
    set cells 0
    while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [incr cells] < 100 } {
      set driver NULL
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "NULL" } {
        break
      }
      set source [$driver getInst]
      if { [[$source getMaster] isSequential] } {
        if { ![[$source getMaster] isBlock] } {
          puts $out "hop\t[pin_name $iterm]\t[pin_name $driver]\t[[$source getMaster] getName]\t[expr {[llength $on_hop] ? [join $on_hop ,] : "-"}]"
        }
        break
      }
      if { ![single_input $source] } {
        break
      }
      if { [regexp {^hold[0-9]+$} [$source getName]] } {
        lappend on_hop [$source getName]
      }
      set net [input_net $source]
    }
  }
}
puts $out "holds\t[llength $holds]"
puts $out "end"
close $out
