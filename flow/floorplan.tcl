# macro row along the north edge, pins by edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

proc find_macro { wrapper } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]] } {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

# macro columns from west to east: line buffers, then the table stacks.
# Pins sit on the west edge in R0, so MY turns them east; pairs stand back
# to back and every pin edge faces the west zone or a channel.
set columns {
  {R0 u_sram_lb0_even}
  {MY u_sram_lb0_odd}
  {R0 u_sram_lb1_even}
  {MY u_sram_lb1_odd}
  {R0 {u_sram_rt0_even u_sram_rt0_odd}}
  {MY {u_sram_rt1_even u_sram_rt1_odd}}
  {R0 {u_sram_rt2_even u_sram_rt2_odd}}
}
set channels [list 0 $::env(CHANNEL_UM) 0 $::env(CHANNEL_UM) 0 $::env(CHANNEL_UM)]

# A part may give its own columns (ORIENT:WRAPPER,WRAPPER from west to east)
# and the channel after each column but the last, 0 for back to back.
if { [info exists ::env(MACRO_COLUMNS)] } {
  set columns {}
  foreach entry $::env(MACRO_COLUMNS) {
    lassign [split $entry :] orientation wrappers
    lappend columns [list $orientation [split $wrappers ,]]
  }
  set channels $::env(MACRO_CHANNELS_UM)
  if { [llength $channels] != [llength $columns] - 1 } {
    error "floorplan: [llength $columns] macro columns need [expr {[llength $columns] - 1}] channel widths, not [llength $channels]"
  }
}
# The macros' pins lie on M4 at whole pitches from their foot, so each foot
# is put on the M4 track pitch above its row: off the tracks the router finds
# no access to the pins.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu}]

# Back-to-back macros stand apart by the spacing that wide M4 needs, since
# their obstructions fill the whole outline on that layer.
set back_to_back 0.072

# The band starts MACRO_BAND_WEST_UM into the core, or ends at the core's
# east edge and leaves the core's west end to the first column's pins.
proc band_end { columns channels start core_lx site_width back_to_back } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x $start
  set column 0
  foreach entry $columns {
    set x [expr {$core_lx + $site_width * ceil(($x - $core_lx) / $site_width - 1e-6)}]
    set width [expr {double([[[find_macro [lindex $entry 1 0]] getMaster] getWidth]) / $dbu}]
    set end [expr {$x + $width}]
    set x [expr {$end + $back_to_back}]
    set channel [lindex $channels $column]
    incr column
    if { $channel ne "" && $channel > 0 } {
      set x [expr {$x + $channel}]
    }
  }
  return $end
}

if { $::env(MACRO_BAND_ALIGN) == "east" } {
  set x $core_lx
  set over [expr {[band_end $columns $channels $x $core_lx $site_width $back_to_back] - $core_ux}]
  set x [expr {$core_lx - $site_width * ceil($over / $site_width - 1e-6)}]
  while { [band_end $columns $channels $x $core_lx $site_width $back_to_back] > $core_ux + 1e-6 } {
    set x [expr {$x - $site_width}]
  }
} else {
  set x [expr {$core_lx + $::env(MACRO_BAND_WEST_UM)}]
}
puts [format "floorplan: macro band from x = %.3f to %.3f um" $x [band_end $columns $channels $x $core_lx $site_width $back_to_back]]
set column 0
set macro_bottom $core_uy
foreach entry $columns {
  lassign $entry orientation wrappers
  set x [expr {$core_lx + $site_width * ceil(($x - $core_lx) / $site_width - 1e-6)}]
  set top $core_uy
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {$core_ly + $row_height * floor(($top - $height - $core_ly) / $row_height)}]
    set y [expr {$pin_pitch * ceil($y / $pin_pitch - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set top $y
    set macro_bottom [expr {min($macro_bottom, $y)}]
  }
  set x [expr {$x + $width + $back_to_back}]
  set channel [lindex $channels $column]
  incr column
  if { $channel ne "" && $channel > 0 } {
    set x [expr {$x + $channel}]
  }
}
set macro_east $x

# pins
proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins { names layer side from to } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {($to - $from) / [llength $names]}]
  set track 0.048
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    set snapped [expr {0.012 + $track * round(($position - 0.012) / $track)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / $dbu}] $snapped] }
      east  { set location [list [expr {[$die xMax] / $dbu}] $snapped] }
      south { set location [list $snapped [expr {[$die yMin] / $dbu}]] }
      north { set location [list $snapped [expr {[$die yMax] / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Stream in on the west edge where the window spreads, over the core height
# or, beside a band of macros ending at the east edge, under the band. The
# output stage works under the macros, so the stream out stands at that
# height, with its registers beside it.
if { $::env(MACRO_BAND_ALIGN) == "east" } {
  spread_pins [port_names {in_*}] M4 west $core_ly $macro_bottom
} else {
  spread_pins [port_names {in_*}] M4 west $core_ly $core_uy
}
spread_pins [port_names {out_*}] M4 east $core_ly $macro_bottom

# Over a band of macros, the north ports stand in the gaps between the
# columns: the west strip and the channels, 1 um clear of each macro. clk
# takes the middle of the channel nearest the core's middle, so that the
# tree's root sits just under the band, and the rest follow in order.
proc north_gap_pins { names core_lx core_ux } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set gaps {}
  set edge $core_lx
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if { $left - $edge > 4.0 } {
      lappend gaps [list [expr {$edge + 1.0}] [expr {$left - 1.0}]]
    }
    set edge [expr {max($edge, $right)}]
  }
  if { $core_ux - $edge > 4.0 } {
    lappend gaps [list [expr {$edge + 1.0}] [expr {$core_ux - 1.0}]]
  }
  set middle [expr {($core_lx + $core_ux) / 2.0}]
  set channel {}
  foreach gap [lrange $gaps 1 end] {
    set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
    if { $channel == "" || abs($centre - $middle) < abs($channel - $middle) } {
      set channel $centre
    }
  }
  if { $channel == "" || [lsearch -exact $names clk] < 0 } {
    error "north pins: no channel for clk"
  }
  set die [$block getDieArea]
  place_pin -pin_name clk -layer M5 -force_to_die_boundary \
    -location [list [expr {0.012 + 0.048 * round(($channel - 0.012) / 0.048)}] [expr {[$die yMax] / $dbu}]]

  # the others along the gaps end to end, each gap split around clk
  set pieces {}
  foreach gap $gaps {
    lassign $gap left right
    if { $left < $channel && $channel < $right } {
      lappend pieces [list $left [expr {$channel - 0.5}]] [list [expr {$channel + 0.5}] $right]
    } else {
      lappend pieces $gap
    }
  }
  set others [lsearch -all -inline -not -exact $names clk]
  set total 0.0
  foreach piece $pieces {
    set total [expr {$total + [lindex $piece 1] - [lindex $piece 0]}]
  }
  set pitch [expr {$total / [llength $others]}]
  set along [expr {$pitch / 2.0}]
  foreach name $others {
    set rest $along
    foreach piece $pieces {
      lassign $piece left right
      if { $rest <= $right - $left } {
        set x [expr {$left + $rest}]
        break
      }
      set rest [expr {$rest - ($right - $left)}]
    }
    place_pin -pin_name $name -layer M5 -force_to_die_boundary \
      -location [list [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}] [expr {[$die yMax] / $dbu}]]
    set along [expr {$along + $pitch}]
  }
  puts [format "floorplan: %d north pins over %d gaps, %.2f um apart, clk at x = %.3f um" \
    [llength $names] [llength $gaps] $pitch $channel]
}

# APB on the south edge, under the corridor's middle
set apb [port_names {paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
set span [expr {0.9 * [llength $apb]}]
spread_pins $apb M5 south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# clocks, resets, TAP and scan on the north edge, over the zones beside the macros
set west_north [port_names {clk rst_n test_mode scan_en scan_in* tck tms tdi tdo trst_n}]
set east_north [port_names {pclk presetn scan_out*}]
if { $::env(MACRO_BAND_ALIGN) == "east" } {
  north_gap_pins [concat $west_north $east_north] $core_lx $core_ux
} else {
  spread_pins $west_north M5 north [expr {$core_lx + 2}] [expr {$core_lx + $::env(WEST_ZONE_UM) - 4}]
  spread_pins $east_north M5 north [expr {$macro_east + 2}] [expr {$core_ux - 2}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a side: $unplaced"
}
