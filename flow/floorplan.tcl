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
# The macros' pins lie on M4 at whole pitches from their foot, so each foot
# is put on the M4 track pitch above its row: off the tracks the router finds
# no access to the pins.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu}]

# Back-to-back macros stand apart by the spacing that wide M4 needs, since
# their obstructions fill the whole outline on that layer.
set back_to_back 0.072

set x [expr {$core_lx + $::env(WEST_ZONE_UM)}]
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
  incr column
  if { $column % 2 == 0 } {
    set x [expr {$x + $::env(CHANNEL_UM)}]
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

# Stream in on the west edge over the core height, where the window spreads.
# The output stage works from the corridor under the macros, so the stream
# out stands at the corridor's height, with its registers beside it.
spread_pins [port_names {in_*}] M4 west $core_ly $core_uy
spread_pins [port_names {out_*}] M4 east $core_ly $macro_bottom

# APB on the south edge, under the corridor's middle
set apb [port_names {paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
set span [expr {0.9 * [llength $apb]}]
spread_pins $apb M5 south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# clocks, resets, TAP and scan on the north edge, over the zones beside the macros
set west_north [port_names {clk rst_n test_mode scan_en scan_in* tck tms tdi tdo trst_n}]
set east_north [port_names {pclk presetn scan_out*}]
spread_pins $west_north M5 north [expr {$core_lx + 2}] [expr {$core_lx + $::env(WEST_ZONE_UM) - 4}]
spread_pins $east_north M5 north [expr {$macro_east + 2}] [expr {$core_ux - 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a side: $unplaced"
}
