# Spare cells for metal-only changes, placed once the registers have their
# global places: SPARE_CLUSTERS clusters of the SPARE_CELLS mix, each with
# its own tie cells, centred so that every register keeps a cluster near it
# once its nearest one is used, and for each register block of
# SPARE_CLOCK_GROUPS, groups of spare flops on that block's own clock.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name$::env(SPARE_CELL_SUFFIX)]
  if { $master == "NULL" } {
    error "spare cells: no master $name$::env(SPARE_CELL_SUFFIX)"
  }
  return $master
}

# register places
set registers {}
set register_insts {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
    lappend register_insts $inst
  }
}
set count [llength $registers]
if { $count == 0 } {
  error "spare cells: no registers placed"
}

# A synchronizer's second stage belongs to the block that reads it, but
# global placement pulls it toward its first stage, which stands by the
# domain that it samples, and may leave it across a macro from its block.
# In each block of SPARE_CLOCK_GROUPS, a second stage farther than
# SPARE_PLAN_REACH_UM from the median place of the block's other registers
# moves to that place, which detailed placement then legalizes.
set plan_reach [expr {round($::env(SPARE_PLAN_REACH_UM) * $dbu)}]
foreach entry $::env(SPARE_CLOCK_GROUPS) {
  set module [lindex [split $entry :] 1]
  set prefixes {}
  foreach inst $register_insts {
    set name [$inst getName]
    if { [string match $module.* $name] && [regexp {^(.*)\.first_stage} $name -> prefix] } {
      lappend prefixes $prefix
    }
  }
  set xs {}
  set ys {}
  set second {}
  foreach inst $register_insts point $registers index [lsearch -all $register_insts *] {
    set name [$inst getName]
    if { ![string match $module.* $name] || [string match *.first_stage* $name] } {
      continue
    }
    set stage 0
    foreach prefix $prefixes {
      if { [string match $prefix.q* $name] } {
        set stage 1
      }
    }
    if { $stage } {
      lappend second $index
    } else {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach index $second {
    set inst [lindex $register_insts $index]
    lassign [lindex $registers $index] x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if { $distance > $plan_reach } {
      $inst setLocation $median_x $median_y
      lset registers $index [list $median_x $median_y]
      puts [format "spare cells: %s moved %.2f um to the median place of %s (%.2f, %.2f)" \
        [$inst getName] [expr {double($distance) / $dbu}] $module \
        [expr {double($median_x) / $dbu}] [expr {double($median_y) / $dbu}]]
    }
  }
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
set half_distance 0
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

  # the next centre at half the count lies this far from every centre, which
  # bounds the best plan that serves every register twice
  if { $cluster + 1 == $::env(SPARE_CLUSTERS) / 2 } {
    set half_distance $farthest_distance
  }
}

# Distances from every register to its nearest and second nearest centre,
# and for each centre the bounds of x + y and x - y over the registers that
# have it as either.
proc serve { registers centres } {
  set bounds {}
  foreach centre $centres {
    lappend bounds {1e18 -1e18 1e18 -1e18}
  }
  set reach 0
  set second_reach 0
  foreach point $registers {
    lassign $point x y
    set first 1e18
    set second 1e18
    set first_index -1
    set second_index -1
    set index 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if { $distance < $first } {
        set second $first
        set second_index $first_index
        set first $distance
        set first_index $index
      } elseif { $distance < $second } {
        set second $distance
        set second_index $index
      }
      incr index
    }
    set reach [expr {max($reach, $first)}]
    set second_reach [expr {max($second_reach, $second)}]
    foreach index [list $first_index $second_index] {
      if { $index < 0 } {
        continue
      }
      lassign [lindex $bounds $index] sum_min sum_max difference_min difference_max
      lset bounds $index [list [expr {min($sum_min, $x + $y)}] [expr {max($sum_max, $x + $y)}] \
        [expr {min($difference_min, $x - $y)}] [expr {max($difference_max, $x - $y)}]]
    }
  }
  return [list $reach $second_reach $bounds]
}

# Each centre then moves to the point nearest the farthest of the registers
# that have it as nearest or second nearest, which mends the places where a
# lone cluster serves a patch. Eight passes settle it, and the centres of
# the pass with the least distance to a second centre are kept.
proc centre_passes { registers centres { boxes {} } } {
  set best_centres $centres
  set best_reach {}
  for { set pass 0 } { $pass <= 8 } { incr pass } {
    lassign [serve $registers $centres] reach second_reach bounds
    if { $best_reach == {} || $second_reach < [lindex $best_reach 1] } {
      set best_reach [list $reach $second_reach $pass]
      set best_centres $centres
    }
    set moved {}
    foreach centre $centres bound $bounds {
      lassign $bound sum_min sum_max difference_min difference_max
      if { $sum_min > $sum_max } {
        lappend moved $centre
        continue
      }
      set sum [expr {($sum_min + $sum_max) / 2.0}]
      set difference [expr {($difference_min + $difference_max) / 2.0}]
      lappend moved [clear_of [list [expr {round(($sum + $difference) / 2)}] [expr {round(($sum - $difference) / 2)}]] $boxes]
    }
    set centres $moved
  }
  return [list $best_centres {*}$best_reach]
}

# a point inside a box moves to the nearest point west, east or south of it
# that lies in no box
proc clear_of { point boxes } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set best {}
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] [list $x [expr {$y0 - 1}]]] {
      lassign $candidate cx cy
      set free 1
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if { $cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1 } {
          set free 0
        }
      }
      set shift [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $free && ($best == {} || $shift < [lindex $best 0]) } {
        set best [list $shift $candidate]
      }
    }
    if { $best != {} } {
      return [lindex $best 1]
    }
  }
  return $point
}
lassign [centre_passes $registers $centres] centres reach second_reach pass
set nearest_spot 0

# A long, narrow patch of registers, such as a strip beside a macro, can
# leave that plan with registers whose second centre lies beyond
# SPARE_PLAN_REACH_UM, which keeps the rest of the reach for legalization.
# The centres are then chosen again by a traversal that takes each time the
# register farthest from its second nearest centre. Registers that global
# placement left over a macro count at the nearest edge that legalization
# will push them to, and the passes keep every centre off the macros and
# their clearance, so that the distances are those of the placed design.
# The plan whose farthest second centre is nearer is kept.
set plan_reach [expr {round($::env(SPARE_PLAN_REACH_UM) * $dbu)}]
if { $second_reach > $plan_reach } {
  set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set cleared {}
  set first_distances {}
  set second_distances {}
  foreach point $registers {
    lappend cleared [clear_of $point $macro_boxes]
    lappend first_distances 1e18
    lappend second_distances 1e18
  }
  set second_centres {}
  set next $best
  for { set cluster 0 } { $cluster < $::env(SPARE_CLUSTERS) } { incr cluster } {
    lassign [lindex $cleared $next] centre_x centre_y
    lappend second_centres [list $centre_x $centre_y]
    set firsts {}
    set seconds {}
    set farthest -1
    set farthest_distance -1
    set index 0
    foreach point $cleared first $first_distances second $second_distances {
      set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
      if { $distance < $first } {
        set second $first
        set first $distance
      } elseif { $distance < $second } {
        set second $distance
      }
      lappend firsts $first
      lappend seconds $second
      set key [expr {$cluster == 0 ? $first : $second}]
      if { $key > $farthest_distance } {
        set farthest $index
        set farthest_distance $key
      }
      incr index
    }
    set first_distances $firsts
    set second_distances $seconds
    set next $farthest
  }
  lassign [centre_passes $cleared $second_centres $macro_boxes] other_centres other_reach other_second other_pass
  puts [format "spare cells: first plan %.2f um from a second centre, second traversal %.2f um" \
    [expr {double($second_reach) / $dbu}] [expr {double($other_second) / $dbu}]]
  if { $other_second < $second_reach } {
    set centres $other_centres
    set reach $other_reach
    set second_reach $other_second
    set pass $other_pass
    set nearest_spot 1
  }
}
puts [format "spare cells: %d clusters over %d registers, farthest register %.2f um from a centre and %.2f um from its second (Manhattan), after %d passes" \
  [llength $centres] $count [expr {double($reach) / $dbu}] [expr {double($second_reach) / $dbu}] $pass]
puts [format "spare cells: %d registers of the traversal %.2f um apart, so no %d clusters serve every register twice within %.2f um" \
  [expr {$::env(SPARE_CLUSTERS) / 2 + 1}] [expr {double($half_distance) / $dbu}] $::env(SPARE_CLUSTERS) \
  [expr {double($half_distance) / 2 / $dbu}]]

# the cells of a cluster and of a group, tie cells first
proc spare_cells { ties entries } {
  set cells {}
  foreach { name tie } $ties {
    lappend cells [list $name [spare_master $tie]]
  }
  foreach entry $entries {
    lassign [split $entry :] name number
    for { set copy 0 } { $copy < $number } { incr copy } {
      lappend cells [list [string tolower $name]_$copy [spare_master $name]]
    }
  }
  return $cells
}
set cluster_masters [spare_cells [list tielo $::env(SPARE_TIE_LOW) tiehi $::env(SPARE_TIE_HIGH)] $::env(SPARE_CELLS)]
set group_masters [spare_cells [list tielo $::env(SPARE_TIE_LOW)] $::env(SPARE_GROUP_CELLS)]

# Each register block's group stands at the point whose farthest register of
# the block is nearest (Manhattan), and its flops are clocked from the net
# that clocks most of the block's registers. Synchronizer first stages are
# left out, as they stand by the domain that they sample.
set groups {}
foreach entry $::env(SPARE_CLOCK_GROUPS) {
  lassign [split $entry :] clock module copies
  set sum_min 1e18
  set sum_max -1e18
  set difference_min 1e18
  set difference_max -1e18
  set nets {}
  foreach inst $register_insts point $registers {
    set name [$inst getName]
    if { ![string match $module.* $name] || [string match *.first_stage* $name] } {
      continue
    }
    lassign $point x y
    set sum_min [expr {min($sum_min, $x + $y)}]
    set sum_max [expr {max($sum_max, $x + $y)}]
    set difference_min [expr {min($difference_min, $x - $y)}]
    set difference_max [expr {max($difference_max, $x - $y)}]
    set net [[$inst findITerm CLK] getNet]
    if { $net != "NULL" } {
      dict incr nets [$net getName]
    }
  }
  if { [dict size $nets] == 0 } {
    error "spare cells: no clocked register in $module"
  }
  set clock_net ""
  set most 0
  dict for {name number} $nets {
    if { $number > $most } {
      set clock_net $name
      set most $number
    }
  }
  set sum [expr {($sum_min + $sum_max) / 2}]
  set difference [expr {($difference_min + $difference_max) / 2}]
  set radius [expr {max($sum_max - $sum_min, $difference_max - $difference_min) / 2}]
  puts [format "spare cells: %d groups on %s (net %s) for %s, centre (%.2f, %.2f), farthest register %.2f um" \
    $copies $clock $clock_net $module [expr {($sum + $difference) / 2.0 / $dbu}] \
    [expr {($sum - $difference) / 2.0 / $dbu}] [expr {double($radius) / $dbu}]]
  for { set copy 0 } { $copy < $copies } { incr copy } {
    lappend groups [list spare_$clock$copy [expr {round(($sum + $difference) / 2)}] \
      [expr {round(($sum - $difference) / 2)}] [$block findNet $clock_net]]
  }
}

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

proc blocked { left bottom right top boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 1
    }
  }
  return 0
}

# Each cluster or group stands in two rows about its centre. The detailed
# placement that follows makes room for it. A centre beside a macro would
# leave the cluster split around it, so the cluster moves clear of the
# macro, to the nearer side that has room. Clusters whose centres lie close
# stand one above the other.
set plan {}
set cluster 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  lappend plan [list [format "spare_%02d" $cluster] $cluster_masters $centre_x $centre_y $clock_net]
  incr cluster
}
foreach group $groups {
  lassign $group prefix centre_x centre_y net
  lappend plan [list $prefix $group_masters $centre_x $centre_y $net]
}

# A plan of the second traversal takes the free spot nearest each centre
# over all the row shifts, so that a centre by a macro keeps its side.
# Further copies of a group start from the spot of its first copy, so that a
# centre on a macro does not send the copies to opposite sides of it.
set taken {}
set first_spots {}
set spare_count 0
foreach entry $plan {
  lassign $entry prefix masters centre_x centre_y spare_clock
  set total_width 0
  foreach cell $masters {
    incr total_width [[lindex $cell 1] getWidth]
  }
  set row_width [expr {($total_width + 1) / 2}]
  set span [expr {$row_width + 2 * $site_width}]
  set left [expr {$centre_x - $row_width / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $row_width - 4 * $site_width))}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set base [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]
  set base [expr {min($base, [$core yMax] - 2 * $row_height)}]
  set centre_key "$centre_x $centre_y"
  if { [dict exists $first_spots $centre_key] } {
    lassign [dict get $first_spots $centre_key] left base
  }

  set best ""
  foreach shift {0 2 -2 4 -4 6 -6 8 -8} {
    set bottom [expr {$base + $shift * $row_height}]
    set top [expr {$bottom + 2 * $row_height}]
    if { $bottom < [$core yMin] || $top > [$core yMax] } {
      continue
    }
    set choices [list $left]
    if { [blocked $left $bottom [expr {$left + $span}] $top $keep_out] } {
      set choices {}
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if { $bottom < $y1 && $top > $y0 } {
          lappend choices [expr {$x1 + $site_width}] [expr {$x0 - $span - $site_width}]
        }
      }
    }
    foreach choice $choices {
      set choice [expr {[$core xMin] + (($choice - [$core xMin]) / $site_width) * $site_width}]
      if { $choice < [$core xMin] || $choice + $span > [$core xMax] } {
        continue
      }
      if { [blocked $choice $bottom [expr {$choice + $span}] $top [concat $keep_out $taken]] } {
        continue
      }
      set shift_distance [expr {abs($choice - $left) + ($nearest_spot ? abs($shift) * $row_height : 0)}]
      if { $best == "" || $shift_distance < $best_distance } {
        set best $choice
        set best_distance $shift_distance
        set best_bottom $bottom
      }
    }
    if { $best != "" && !$nearest_spot } {
      break
    }
  }
  if { $best == "" } {
    error "spare cells: no room for $prefix beside the macros and the other spares"
  }
  set left $best
  set bottom $best_bottom
  set top [expr {$bottom + 2 * $row_height}]
  lappend taken [list $left $bottom [expr {$left + $span}] $top]
  if { ![dict exists $first_spots $centre_key] } {
    dict set first_spots $centre_key [list $left $bottom]
  }

  set low_net [odb::dbNet_create $block ${prefix}_low]
  $low_net setSigType SIGNAL
  set x $left
  set y $bottom
  foreach cell $masters {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if { $x + [$master getWidth] > $left + $row_width + $site_width && $y == $bottom } {
      set x $left
      set y [expr {$bottom + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_count

    # inputs tied low, outputs open; the flop joins its clock's tree
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $name == "tielo" && [$mterm getIoType] == "OUTPUT" } {
        $iterm connect $low_net
      } elseif { [$mterm getIoType] == "INPUT" } {
        if { [$mterm getName] == "CLK" } {
          $iterm connect $spare_clock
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
}
global_connect
puts "spare cells: $spare_count cells in $cluster clusters and [llength $groups] clock groups"
