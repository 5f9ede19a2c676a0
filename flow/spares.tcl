# Spare cells for metal-only changes, placed once the registers have their
# global places: SPARE_CLUSTERS clusters of the SPARE_CELLS mix, each with
# its own tie cells, centred so that the farthest register is as close to a
# cluster as the count allows.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set suffix $::env(SPARE_CELL_SUFFIX)

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name$::env(SPARE_CELL_SUFFIX)]
  if { $master == "NULL" } {
    error "spare cells: no master $name$::env(SPARE_CELL_SUFFIX)"
  }
  return $master
}

# register places
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
set count [llength $registers]
if { $count == 0 } {
  error "spare cells: no registers placed"
}

# Centres by farthest-first traversal, which keeps the largest distance from
# a register to its nearest centre within twice the best that the count can
# give. The first centre is the register nearest the registers' centroid.
set sum_x 0.0
set sum_y 0.0
foreach point $registers {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set mean_x [expr {$sum_x / $count}]
set mean_y [expr {$sum_y / $count}]
set best -1
set best_distance 0
set index 0
foreach point $registers {
  set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
  if { $best < 0 || $distance < $best_distance } {
    set best $index
    set best_distance $distance
  }
  incr index
}

set nearest {}
foreach point $registers {
  lappend nearest 1e18
}
set centres {}
set next $best
for { set cluster 0 } { $cluster < $::env(SPARE_CLUSTERS) } { incr cluster } {
  lassign [lindex $registers $next] centre_x centre_y
  lappend centres [list $centre_x $centre_y]
  set farthest -1
  set farthest_distance -1
  set updated {}
  set index 0
  foreach point $registers previous $nearest {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if { $distance < $previous } {
      set previous $distance
    }
    lappend updated $previous
    if { $previous > $farthest_distance } {
      set farthest $index
      set farthest_distance $previous
    }
    incr index
  }
  set nearest $updated
  set next $farthest
}
puts [format "spare cells: %d clusters over %d registers, farthest register %.2f um from a centre (Manhattan)" \
  [llength $centres] $count [expr {double($farthest_distance) / $dbu}]]

# the cluster's cells, tie cells first
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name number
  lappend kinds [list $name $number]
}
set low_master [spare_master $::env(SPARE_TIE_LOW)]
set high_master [spare_master $::env(SPARE_TIE_HIGH)]

# the register tree's root before the tree is built
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]

set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set core [$block getCoreArea]

# macro outlines with their halo, which no cluster may overlap
set halo [expr {round($::env(SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked { left bottom right top keep_out } {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 1
    }
  }
  return 0
}

# Each cluster stands in two rows about its centre. The detailed placement
# that follows makes room for it.
set cluster 0
set spare_count 0
foreach centre $centres {
  set prefix [format "spare_%02d" $cluster]
  set masters [list [list tielo $low_master] [list tiehi $high_master]]
  foreach kind $kinds {
    lassign $kind name number
    for { set copy 0 } { $copy < $number } { incr copy } {
      lappend masters [list [string tolower $name]_$copy [spare_master $name]]
    }
  }
  set total_width 0
  foreach entry $masters {
    incr total_width [[lindex $entry 1] getWidth]
  }
  set row_width [expr {($total_width + 1) / 2}]
  lassign $centre centre_x centre_y
  set left [expr {$centre_x - $row_width / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $row_width - 4 * $site_width))}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]
  set bottom [expr {min($bottom, [$core yMax] - 2 * $row_height)}]

  # A centre beside a macro would leave the cluster split around it, so the
  # cluster moves clear of the macro, to the nearer side that has room.
  set top [expr {$bottom + 2 * $row_height}]
  set span [expr {$row_width + 2 * $site_width}]
  if { [blocked $left $bottom [expr {$left + $span}] $top $keep_out] } {
    set choices {}
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if { $bottom < $y1 && $top > $y0 } {
        lappend choices [expr {$x1 + $site_width}] [expr {$x0 - $span - $site_width}]
      }
    }
    set best ""
    foreach choice $choices {
      set choice [expr {[$core xMin] + (($choice - [$core xMin]) / $site_width) * $site_width}]
      if { $choice < [$core xMin] || $choice + $span > [$core xMax] } {
        continue
      }
      if { [blocked $choice $bottom [expr {$choice + $span}] $top $keep_out] } {
        continue
      }
      if { $best == "" || abs($choice - $left) < abs($best - $left) } {
        set best $choice
      }
    }
    if { $best == "" } {
      error "spare cells: no room for cluster $cluster beside the macros"
    }
    set left $best
  }

  set low_net [odb::dbNet_create $block ${prefix}_low]
  $low_net setSigType SIGNAL
  set x $left
  set y $bottom
  foreach entry $masters {
    lassign $entry name master
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if { $x + [$master getWidth] > $left + $row_width + $site_width && $y == $bottom } {
      set x $left
      set y [expr {$bottom + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_count

    # inputs tied low, outputs open; the flop joins the register tree
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $name == "tielo" && [$mterm getIoType] == "OUTPUT" } {
        $iterm connect $low_net
      } elseif { [$mterm getIoType] == "INPUT" } {
        if { [$mterm getName] == "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
    }

    # The tree builder stops at a flop it may not touch, so only the
    # combinational spares and the tie cells are held.
    if { ![regexp {^(DFF|SDF)} [$master getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare cells: $spare_count cells in $cluster clusters"
