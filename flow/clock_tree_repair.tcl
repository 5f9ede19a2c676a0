# Each macro is clocked beside the nearest leaf of its own clock's tree. The
# leaves are found by the names that the tree builder gives their nets.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::macro_buffers 0
set leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] } {
    continue
  }
  set register_pins 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr register_pins
    }
  }
  if { $register_pins > 0 } {
    lappend leaves $net
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry macro_name root_name
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e12
  foreach net $leaves {
    if { ![string match "clknet_leaf_*_$root_name" [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  if { $best == "NULL" } {
    error "no leaf of $root_name for $macro_name"
  }

  # The macro's clock pin loads as much as some forty registers, so it gets
  # a buffer of its own beside the leaf's, fed from the same net and placed
  # just outside the macro's halo at the pin.
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_[incr ::macro_buffers]"]
  set net [odb::dbNet_create $block "clknet_macro_$::macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * 2 * $dbu - ($side < 0 ? [$master getWidth] : 0)}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s beside %s" $macro_name [$net getName] [$leaf_buffer getName]]
}

# port budgets now follow the tree, and every mode is repaired together
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
report_scene_slack

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scene_slack
