# Each macro is clocked from the tree above the nearest leaf of its own
# clock. The leaves are found by the names that the tree builder gives their
# nets, and only those with buffers alone between them and the clock port
# count, since a macro behind a clock gate would lose its edge whenever the
# gate is closed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::macro_buffers 0

# The spare flops are sinks of the tree by now, and from here on no repair
# may resize them or change their threshold voltage.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set macro_leaves {}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc free_running { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 1
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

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
  if { $register_pins > 0 && [free_running $net] } {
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

  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  lappend macro_leaves [list $macro $pin $leaf_buffer]
}

# The macros are clocked ahead of their registers, which covers the macro's
# input hold without hold buffers. Each macro's buffer, placed just outside
# its halo at the pin, is fed through a tap buffer from the lowest net of
# the tree above its leaf that brings the edge at the macro's clock pin at
# least MACRO_CLOCK_EARLY_PS ahead of the leaf at the slow corner. The tap
# buffer stands beside that net's nearest cell, so that the tree itself sees
# one small load more. Where the advance comes out over
# MACRO_CLOCK_EARLY_MAX_PS, which the read paths' hold at the slow corner
# bounds, delay buffers go between the tap and the macro's buffer.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set early_ps $::env(MACRO_CLOCK_EARLY_PS)
set early_max_ps $::env(MACRO_CLOCK_EARLY_MAX_PS)
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP_CELL)]
set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DELAY_CELL)]

proc macro_advance { macro leaf_buffer } {
  estimate_parasitics -placement
  set leaf_arrival [get_property [get_pins [$leaf_buffer getName]/Y] arrival_max_rise]
  set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  return [expr {$leaf_arrival - $arrival}]
}

foreach entry $macro_leaves {
  lassign $entry macro pin leaf_buffer
  lassign [$pin getAvgXY] found pin_x pin_y
  set master [$leaf_buffer getMaster]
  set box [$macro getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * 2 * $dbu - ($side < 0 ? [$master getWidth] : 0)}]
  incr ::macro_buffers
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$::macro_buffers"]
  set net [odb::dbNet_create $block "clknet_macro_$::macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_${::macro_buffers}_tap"]
  set tap_net [odb::dbNet_create $block "clknet_macro_${::macro_buffers}_tap"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  set feed [[$leaf_buffer findITerm A] getNet]
  while { 1 } {
    set nearest NULL
    set nearest_distance 1e12
    foreach iterm [$feed getITerms] {
      lassign [$iterm getAvgXY] found tx ty
      set distance [expr {abs($tx - $pin_x) + abs($ty - $pin_y)}]
      if { $distance < $nearest_distance } {
        set nearest_distance $distance
        set nearest $iterm
      }
    }
    lassign [[$nearest getInst] getLocation] tx ty
    $tap setLocation $tx $ty
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed
    set early [macro_advance $macro $leaf_buffer]
    if { $early >= $early_ps } {
      break
    }
    set driver [net_driver $feed]
    if { $driver == "NULL" } {
      error "no net of the tree clocks [$macro getName] $early_ps ps ahead of its leaf"
    }
    [$tap findITerm A] disconnect
    set feed [[$driver findITerm A] getNet]
  }

  set stages 0
  while { $early > $early_max_ps } {
    incr stages
    set delay [odb::dbInst_create $block $delay_master "clkbuf_macro_${::macro_buffers}_delay_$stages"]
    set delayed [odb::dbNet_create $block "clknet_macro_${::macro_buffers}_delay_$stages"]
    $delayed setSigType CLOCK
    set input [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delayed
    [$buffer findITerm A] connect $delayed
    $delay setLocation [expr {$x + $side * $stages * [$delay_master getWidth]}] $pin_y
    $delay setPlacementStatus PLACED
    set early [macro_advance $macro $leaf_buffer]
  }
  if { $early < $early_ps } {
    error [format "%s: the advance of %.1f ps lies outside %s to %s ps" [$macro getName] $early $early_ps $early_max_ps]
  }
  puts [format "clock tree: %s from %s through %d delay buffers, %.1f ps ahead of %s at the slow corner" \
    [$macro getName] [$feed getName] $stages $early [$leaf_buffer getName]]
}

# every mode is repaired together
estimate_parasitics -placement
report_scene_slack

repair_timing_helper -setup

# hold repair may use the delay cells, which no other repair picks
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scene_slack
