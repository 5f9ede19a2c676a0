# The die is the part's slot. The outline that the synthesized netlist
# derives, with cells, taps and macros at UTILIZATION_TARGET percent once scan,
# the clock tree and repair have added their share, is only reported, because
# it gave the slots and shows how far the netlist has moved from them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells now
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if { [string match DFFHQN* [$master getName]] } {
      incr flops
    }
  }
}

# scan swap, then the reserve for tree, repair and hold buffers
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_growth [expr {$flops * ([master_area $scan] - [master_area $plain])}]

# spare clusters, which neither scan nor repair touch
set cluster_area [expr {[master_area [$db findMaster $::env(SPARE_TIE_LOW)$::env(SPARE_CELL_SUFFIX)]] + \
  [master_area [$db findMaster $::env(SPARE_TIE_HIGH)$::env(SPARE_CELL_SUFFIX)]]}]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name number
  set cluster_area [expr {$cluster_area + $number * [master_area [$db findMaster $name$::env(SPARE_CELL_SUFFIX)]]}]
}
set group_area [master_area [$db findMaster $::env(SPARE_TIE_LOW)$::env(SPARE_CELL_SUFFIX)]]
foreach entry $::env(SPARE_GROUP_CELLS) {
  lassign [split $entry :] name number
  set group_area [expr {$group_area + $number * [master_area [$db findMaster $name$::env(SPARE_CELL_SUFFIX)]]}]
}
set groups 0
foreach entry $::env(SPARE_CLOCK_GROUPS) {
  incr groups [lindex [split $entry :] 2]
}
set spare_area [expr {$::env(SPARE_CLUSTERS) * $cluster_area + $groups * $group_area}]

# taps every 25 um in every row, and two end caps
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]

# core area for a given synthesized cell area
proc derive_core { cells scan_growth spare_area macro_area tap_area target row_height } {
  set final_cells [expr {($cells + $scan_growth) * (1.0 + $::env(GROWTH_RESERVE)) + $spare_area}]
  set core_area [expr {($final_cells + $macro_area) / $target}]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
    set width [expr {$height * $::env(CORE_ASPECT)}]
    set taps [expr {($height / $row_height) * (2 + ceil($width / 25.0))}]
    set core_area [expr {($final_cells + $macro_area + $taps * $tap_area) / $target}]
  }
  return $core_area
}

# Rows and sites on whole numbers, with the height the largest even number
# of rows that the derived area holds, so that cells added to the plan grow
# the die by no more than their share.
proc even_rows { core_area row_height } {
  return [expr {2 * int(floor(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height / 2 + 1e-6))}]
}

set core_area [derive_core $cell_area $scan_growth $spare_area $macro_area $tap_area $target $row_height]
set derived_rows [even_rows $core_area $row_height]
set derived_height [expr {$derived_rows * $row_height}]
set derived_width [expr {$site_width * round($derived_height * $::env(CORE_ASPECT) / $site_width)}]

# the change of synthesized cell area that the derived row count holds, both ways
set window {}
foreach direction {-1 1} {
  set inside 0.0
  set outside [expr {$direction * 1000.0}]
  for { set step 0 } { $step < 40 } { incr step } {
    set middle [expr {($inside + $outside) / 2.0}]
    set trial [derive_core [expr {$cell_area + $middle}] $scan_growth $spare_area $macro_area $tap_area $target $row_height]
    if { [even_rows $trial $row_height] == $derived_rows } {
      set inside $middle
    } else {
      set outside $middle
    }
  }
  lappend window $inside
}

set margin_x [expr {$site_width * round($::env(CORE_MARGIN_UM) / $site_width)}]
set margin_y [expr {$row_height * round($::env(CORE_MARGIN_UM) / $row_height)}]

puts [format "outline: cells %.1f um2 (%d flops, scan %+.1f), reserve %.0f%%, macros %.1f um2" \
  $cell_area $flops $scan_growth [expr {100 * $::env(GROWTH_RESERVE)}] $macro_area]
puts [format "outline: spares %.1f um2 (%d clusters of %.2f um2, %d clock groups of %.2f um2)" \
  $spare_area $::env(SPARE_CLUSTERS) $cluster_area $groups $group_area]
puts [format "outline: derived core %.3f x %.3f um (%d rows of %.1f), die %.3f x %.3f um" \
  $derived_width $derived_height $derived_rows [expr {sqrt($core_area / $::env(CORE_ASPECT)) / $row_height}] \
  [expr {2 * $margin_x + $derived_width}] [expr {2 * $margin_y + $derived_height}]]
puts [format "outline: the derived rows hold for %+.1f to %+.1f um2 of synthesized cells" {*}$window]

# core inside the slot, by the margin and on whole rows and sites
lassign $::env(DIE_SLOT_UM) slot_width slot_height
set rows [expr {round(($slot_height - 2 * $margin_y) / $row_height)}]
set sites [expr {round(($slot_width - 2 * $margin_x) / $site_width)}]
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
if { abs(2 * $margin_x + $width - $slot_width) > 0.0005 || abs(2 * $margin_y + $height - $slot_height) > 0.0005 } {
  error [format "outline: slot %.3f x %.3f um is not whole rows and sites inside margins of %.3f x %.3f um" \
    $slot_width $slot_height $margin_x $margin_y]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "outline: core %.3f x %.3f um (%d rows of %d sites), %.1f um2, die %s from the slot" \
  $width $height $rows $sites [expr {$width * $height}] $::env(DIE_AREA)]
