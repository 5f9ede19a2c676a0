source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set abstract $::env(VIEW_DIR)/dru.lef

write_abstract_lef -bloat_occupied_layers $abstract.full

# The signal layers are taken whole, but the layers above them carry only
# the supply mesh, whose straps are given as they are drawn so that the top
# can reach the pins on M9 and route between the straps on M8.
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set mesh_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_signal } {
    lappend mesh_layers [$layer getName]
  }
}

proc inside { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if { $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1 } {
      return 1
    }
  }
  return 0
}

# supply pins, strap wires and via shapes of each mesh layer
foreach name $mesh_layers {
  dict set pins $name {}
  dict set wires $name {}
  dict set vias $name {}
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if { $name in $mesh_layers } {
        dict lappend pins $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        set name [[$sbox getTechLayer] getName]
        if { $name in $mesh_layers } {
          dict lappend wires $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if { $name in $mesh_layers } {
          dict lappend vias $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}

# obstructions of the mesh layers: what is drawn there, less the pins
set obstructions {}
set counts {}
foreach name $mesh_layers {
  set drawn {}
  foreach box [dict get $wires $name] {
    if { ![inside $box [dict get $pins $name]] } {
      lappend drawn $box
    }
  }
  foreach box [dict get $vias $name] {
    if { ![inside $box [dict get $pins $name]] && ![inside $box $drawn] } {
      lappend drawn $box
    }
  }
  lappend counts "$name [llength $drawn]"
  if { [llength $drawn] } {
    append obstructions "    LAYER $name ;\n"
    foreach box $drawn {
      append obstructions "     RECT  [join [lmap value $box { expr {double($value) / $dbu} }]] ;\n"
    }
  }
}

# the written abstract with the whole-die obstructions of the mesh layers
# replaced by those shapes
set source [open $abstract.full]
set lines [split [read $source] "\n"]
close $source
set target [open $abstract w]
set section ""
foreach line [lrange $lines 0 end-1] {
  if { $line == "  OBS" } {
    set section obs
    set layer ""
  } elseif { $section == "obs" && $line == "  END" } {
    puts -nonewline $target $obstructions
    set section ""
  } elseif { $section == "obs" } {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if { $layer in $mesh_layers } {
      continue
    }
  }
  puts $target $line
}
close $target
file delete $abstract.full
puts "abstract: obstructions of the mesh layers as drawn: [join $counts {, }]"
