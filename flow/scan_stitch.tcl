# scan chains by placement: one path through every scan flop, cut into
# balanced chains, with a lockup latch wherever the path changes clock domain
source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set strip_width 6.0

# macro outlines, and stretches of x with and without a macro above
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set edges [list $core_lx $core_ux]
foreach macro $macros {
  lappend edges [lindex $macro 0] [lindex $macro 2]
}
set edges [lsort -real -unique $edges]
set segments {}
for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
  set left [lindex $edges $i]
  set right [lindex $edges [expr {$i + 1}]]
  if { $right - $left < 0.5 } {
    continue
  }
  set middle [expr {($left + $right) / 2.0}]
  set covered 0
  foreach macro $macros {
    if { $middle > [lindex $macro 0] && $middle < [lindex $macro 2] } {
      set covered 1
    }
  }
  if { [llength $segments] > 0 && [lindex $segments end 2] == $covered } {
    lset segments end 1 $right
  } else {
    lappend segments [list $left $right $covered]
  }
}

# Strips run the full height, west to east, up and down in turn. Each
# segment has an even number of them, so that the path enters and leaves it
# at the foot of the core and never jumps a macro's height. A narrow first
# segment beside a macro gets one strip, run from the top down: the path
# may start there, and two strips would halve its sparse flops each way.
set strip_edges {}
set first_down 0
foreach segment $segments {
  lassign $segment left right covered
  set count [expr {max(2, 2 * round(($right - $left) / (2 * $strip_width)))}]
  if { [llength $strip_edges] == 0 && !$covered && $count == 2 && [llength $segments] > 1 } {
    set count 1
    set first_down 1
  }
  for { set k 0 } { $k < $count } { incr k } {
    lappend strip_edges [expr {$left + ($k + 1) * ($right - $left) / $count}]
  }
}

# The flops are legalized before the path is laid. Legalization moved flops
# that global placement had left over a macro 17 um from the edge that the
# path had taken them to, which left hops of 42 um; legal places move little
# in the flow's own legalization after repair.
detailed_placement

# scan flops, with any that is still over a macro taken to the nearest edge
array set members {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inside 0
  set moves {}
  foreach macro $macros {
    lassign $macro left bottom right top
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      set inside 1
    }
    if { $y > $bottom && $y < $top } {
      lappend moves [list [expr {abs($x - $left)}] [expr {$left - 0.5}] $y]
      lappend moves [list [expr {abs($right - $x)}] [expr {$right + 0.5}] $y]
    }
    if { $x > $left && $x < $right } {
      lappend moves [list [expr {abs($y - $bottom)}] $x [expr {$bottom - 0.5}]]
    }
  }
  if { $inside } {
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance to_x to_y
      set free 1
      foreach macro $macros {
        lassign $macro left bottom right top
        if { $to_x > $left && $to_x < $right && $to_y > $bottom && $to_y < $top } {
          set free 0
        }
      }
      if { $free } {
        set x $to_x
        set y $to_y
        break
      }
    }
  }
  set strip 0
  while { $strip < [llength $strip_edges] - 1 && $x >= [lindex $strip_edges $strip] } {
    incr strip
  }
  set group [[[$inst findITerm CLK] getNet] getName]
  lappend members($strip) [list $inst $x $y [clock_domain $inst] $group]
}

# Within a strip the path runs through windows of SCAN_GROUP_WINDOW_UM, and
# in each window through the flops of one clock net after another, starting
# with the net that the last window ended on. A hop between the branches of
# two clock gates shares little of the tree, and the derate on the rest of
# both branches takes its hold: such hops were 1,919 of the 1,997 scan
# inputs under 17 ps of hold on the first layout with the clock gates.
set window $::env(SCAN_GROUP_WINDOW_UM)
set path {}
set last_group ""
for { set strip 0 } { $strip < [llength $strip_edges] } { incr strip } {
  if { ![info exists members($strip)] } {
    continue
  }
  set upward [expr {($strip + $first_down) % 2 == 0}]
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  array unset windows
  set keys {}
  foreach member $members($strip) {
    set key [expr {int(floor(([lindex $member 2] - $core_ly) / $window))}]
    if { ![info exists windows($key)] } {
      lappend keys $key
    }
    lappend windows($key) $member
  }
  foreach key [lsort -integer $order $keys] {
    array unset by_group
    set groups {}
    foreach member [lsort -real $order -index 2 $windows($key)] {
      set group [lindex $member 4]
      if { ![info exists by_group($group)] } {
        lappend groups $group
      }
      lappend by_group($group) $member
    }
    set at [lsearch -exact $groups $last_group]
    if { $at > 0 } {
      set groups [linsert [lreplace $groups $at $at] 0 $last_group]
    }
    foreach group $groups {
      lappend path {*}$by_group($group)
      set last_group $group
    }
  }
}

# Sparse flops, such as a few macro registers alone in a channel, leave long
# hops. Each end of a long hop is moved beside a flop within reach where that
# lowers the number of long hops, preferring its own clock domain; two long
# hops whose ends lie close are then swapped by reversing the path between.
global px py pd instance before after bucket first reach drawn
set reach $::env(SCAN_HOP_UM)
set count [llength $path]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $path $i] instance($i) px($i) py($i) pd($i)
  set before($i) [expr {$i - 1}]
  set after($i) [expr {$i + 1 < $count ? $i + 1 : -1}]
  lappend bucket([expr {int($px($i) / $reach)}],[expr {int($py($i) / $reach)}]) $i
}
set first 0

proc hop { a b } {
  if { $a < 0 || $b < 0 } {
    return 0.0
  }
  return [expr {abs($::px($a) - $::px($b)) + abs($::py($a) - $::py($b))}]
}

proc long { a b } {
  return [expr {[hop $a $b] > $::reach}]
}

proc change { a b } {
  if { $a < 0 || $b < 0 } {
    return 0
  }
  return [expr {$::pd($a) != $::pd($b)}]
}

proc neighbours { p } {
  set found {}
  set column [expr {int($::px($p) / $::reach)}]
  set row [expr {int($::py($p) / $::reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if { [info exists ::bucket($key)] } {
        foreach q $::bucket($key) {
          if { $q != $p && [hop $p $q] <= $::reach } {
            lappend found $q
          }
        }
      }
    }
  }
  return $found
}

proc relocate { p } {
  set pp $::before($p)
  set np $::after($p)
  set removal [expr {[long $pp $np] - [long $pp $p] - [long $p $np]}]
  set removal_changes [expr {[change $pp $np] - [change $pp $p] - [change $p $np]}]
  set best_gain 0
  set best_cost 0
  set best {}
  foreach q [neighbours $p] {
    foreach {a b} [list $q $::after($q) $::before($q) $q] {
      if { $a < 0 || $b < 0 || $a == $p || $b == $p } {
        continue
      }
      set gain [expr {-$removal - ([long $a $p] + [long $p $b] - [long $a $b])}]
      set cost [expr {10.0 * ($removal_changes + [change $a $p] + [change $p $b] - [change $a $b]) \
        + [hop $a $p] + [hop $p $b] - [hop $a $b]}]
      if { $gain > $best_gain || ($gain == $best_gain && $gain > 0 && $cost < $best_cost) } {
        set best_gain $gain
        set best_cost $cost
        set best [list $a $b]
      }
    }
  }
  if { $best_gain <= 0 } {
    return 0
  }
  if { $pp >= 0 } {
    set ::after($pp) $np
  } else {
    set ::first $np
  }
  if { $np >= 0 } {
    set ::before($np) $pp
  }
  lassign $best a b
  set ::after($a) $p
  set ::before($p) $a
  set ::after($p) $b
  set ::before($b) $p
  return 1
}

proc position { p } {
  set index 0
  for { set i $::first } { $i >= 0 && $i != $p } { set i $::after($i) } {
    incr index
  }
  return $index
}

# a -> a2 and b -> b2 become a -> b and a2 -> b2, with a2 .. b reversed
proc untangle { a } {
  set a2 $::after($a)
  foreach b [neighbours $a] {
    set b2 $::after($b)
    if { $b2 < 0 || $b == $a2 || [long $a2 $b2] || ![long $b $b2] } {
      continue
    }
    if { [position $b] < [position $a] } {
      continue
    }
    set segment {}
    for { set i $a2 } { $i != $b2 } { set i $::after($i) } {
      lappend segment $i
    }
    set previous $a
    foreach i [lreverse $segment] {
      set ::after($previous) $i
      set ::before($i) $previous
      set previous $i
    }
    set ::after($previous) $b2
    set ::before($b2) $previous
    return 1
  }
  return 0
}

for { set pass 0 } { $pass < 20 } { incr pass } {
  set moved 0
  for { set i $first } { $i >= 0 } { set i $after($i) } {
    if { $after($i) >= 0 && [long $i $after($i)] } {
      set next $after($i)
      incr moved [relocate $i]
      if { [long $before($next) $next] } {
        incr moved [relocate $next]
      }
    }
  }
  for { set i $first } { $i >= 0 } { set i $after($i) } {
    if { $after($i) >= 0 && [long $i $after($i)] } {
      incr moved [untangle $i]
    }
  }
  if { $moved == 0 } {
    break
  }
}
# A long hop that is left has its ends drawn toward each other before the
# cells are legalized, each as far as its other hop allows.
proc inside_macro { x y } {
  foreach macro $::scan_macros {
    lassign $macro left bottom right top
    if { $x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0 } {
      return 1
    }
  }
  return 0
}

proc draw_closer { moving anchor other } {
  set best -1
  for { set step 1 } { $step <= 20 } { incr step } {
    set t [expr {$step / 20.0}]
    set x [expr {$::px($moving) + $t * ($::px($anchor) - $::px($moving))}]
    set y [expr {$::py($moving) + $t * ($::py($anchor) - $::py($moving))}]
    set far [expr {$other < 0 ? 0.0 : abs($x - $::px($other)) + abs($y - $::py($other))}]
    if { $far > $::reach } {
      break
    }
    if { ![inside_macro $x $y] } {
      set best $t
      set best_x $x
      set best_y $y
    }
  }
  if { $best < 0 } {
    return 0
  }
  move_flop $moving $best_x $best_y
  return 1
}

proc move_flop { p x y } {
  set inst $::instance($p)
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
    [expr {round($y * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
  set ::px($p) $x
  set ::py($p) $y
}

# Where the hops on both sides are long too, as between sparse flops in a
# narrow strip, the two ends are spread evenly between their outer
# neighbours when that shortens the longest of the three hops.
proc spread { i j } {
  set a $::before($i)
  set b $::after($j)
  if { $a < 0 || $b < 0 } {
    return 0
  }
  set worst [expr {max([hop $a $i], [hop $i $j], [hop $j $b])}]
  if { [hop $a $b] / 3.0 >= $worst } {
    return 0
  }
  set ix [expr {$::px($a) + ($::px($b) - $::px($a)) / 3.0}]
  set iy [expr {$::py($a) + ($::py($b) - $::py($a)) / 3.0}]
  set jx [expr {$::px($a) + 2.0 * ($::px($b) - $::px($a)) / 3.0}]
  set jy [expr {$::py($a) + 2.0 * ($::py($b) - $::py($a)) / 3.0}]
  if { [inside_macro $ix $iy] || [inside_macro $jx $jy] } {
    return 0
  }
  move_flop $i $ix $iy
  move_flop $j $jx $jy
  return 2
}

proc draw_long_hops {} {
  global first after before drawn
  for { set i $first } { $i >= 0 } { set i $after($i) } {
    set j $after($i)
    if { $j >= 0 && [long $i $j] } {
      incr drawn [draw_closer $j $i $after($j)]
      if { [long $i $j] } {
        incr drawn [draw_closer $i $j $before($i)]
      }
      if { [long $i $j] } {
        incr drawn [spread $i $j]
      }
    }
  }
}

set ::scan_macros $macros
set drawn 0
draw_long_hops

set path {}
for { set i $first } { $i >= 0 } { set i $after($i) } {
  lappend path [list $instance($i) $px($i) $py($i) $pd($i)]
}

# Each synchronizer's first stage is followed at once by its own second
# stage, so that it feeds nothing else. A first stage that global
# placement left far from its second, 39 um on one trial, is moved beside
# it, by the logic of the domain that it samples into, and the path takes
# both there.
set index {}
for { set k 0 } { $k < [llength $path] } { incr k } {
  dict set index [[lindex $path $k 0] getName] $k
}
set paired 0
foreach name [dict keys $index] {
  if { ![regsub {\.first_stage\$} $name {.q$} partner] || ![dict exists $index $partner] } {
    continue
  }
  set names [lmap entry $path { [lindex $entry 0] getName }]
  set from [lsearch -exact $names $partner]
  set entry [lindex $path $from]
  set at [lsearch -exact $names $name]
  lassign [lindex $path $at] first_inst first_x first_y first_domain
  lassign $entry second_inst second_x second_y
  if { abs($second_x - $first_x) + abs($second_y - $first_y) > $reach } {
    set box [$first_inst getBBox]
    $first_inst setLocation [expr {round($second_x * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round($second_y * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    set path [lreplace $path $at $at]
    set path [linsert $path [expr {$from - ($at < $from ? 1 : 0)}] [list $first_inst $second_x $second_y $first_domain]]
    incr drawn
  } else {
    set path [lreplace $path $from $from]
    set path [linsert $path [expr {$at + ($from < $at ? 0 : 1)}] $entry]
  }
  incr paired
}

# Pairing takes a stage out of its place in the path, which can join two
# flops far apart, so the long hops that it leaves are drawn closer again.
set count [llength $path]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $path $i] instance($i) px($i) py($i) pd($i)
  set before($i) [expr {$i - 1}]
  set after($i) [expr {$i + 1 < $count ? $i + 1 : -1}]
}
set first 0
draw_long_hops
set path {}
for { set i $first } { $i >= 0 } { set i $after($i) } {
  lappend path [list $instance($i) $px($i) $py($i) $pd($i)]
}

set long_hops 0
for { set k 1 } { $k < [llength $path] } { incr k } {
  lassign [lindex $path [expr {$k - 1}]] inst x0 y0
  lassign [lindex $path $k] inst x1 y1
  if { abs($x1 - $x0) + abs($y1 - $y0) > $reach } {
    incr long_hops
  }
}

# Balanced chains, cut at even shares of the path. A chain ends on a flop
# of the core clock, whose port budget times scan_out, the next one starts
# on one, whose budget times scan_in, and no cut falls between the two
# stages of a synchronizer. Where no cut within two flops of the share meets
# that, the nearest free core clock flop is moved to the cut, so that
# clusters of other domains never unbalance the chains.
proc chain_end_ok { path cut } {
  lassign [lindex $path [expr {$cut - 1}]] inst x y domain
  set next_domain clk
  if { $cut < [llength $path] } {
    lassign [lindex $path $cut] next_inst next_x next_y next_domain
  }
  return [expr {$domain == "clk" && $next_domain == "clk" && ![string match *first_stage* [$inst getName]]}]
}

proc first_stage { path k } {
  return [string match *first_stage* [[lindex $path $k 0] getName]]
}

# a core clock flop that is no stage of a synchronizer pair
proc movable { path k } {
  if { $k < 0 || $k >= [llength $path] || [lindex $path $k 3] != "clk" || [first_stage $path $k] } {
    return 0
  }
  return [expr {$k == 0 || ![first_stage $path [expr {$k - 1}]]}]
}

proc move_entry { path from to } {
  set entry [lindex $path $from]
  return [linsert [lreplace $path $from $from] $to $entry]
}

proc chain_start_on_clock { path cut reach } {
  if { $cut >= [llength $path] || [lindex $path $cut 3] == "clk" } {
    return $path
  }
  for { set k [expr {$cut + 1}] } { $k <= $cut + $reach } { incr k } {
    if { [movable $path $k] } {
      return [move_entry $path $k $cut]
    }
  }
  error "scan: no core clock flop to start a chain near position $cut"
}

proc chain_end_on_clock { path cut reach } {
  set last [expr {$cut - 1}]
  if { [lindex $path $last 3] == "clk" && ![first_stage $path $last] } {
    return $path
  }
  for { set j [expr {$last - 1}] } { $j >= $last - $reach } { incr j -1 } {
    if { [movable $path $j] } {
      return [move_entry $path $j $last]
    }
  }
  error "scan: no core clock flop to end a chain near position $cut"
}

set chain_count $::env(SCAN_CHAINS)
set total [llength $path]
set reach_flops [expr {$total / $chain_count / 10}]
set cuts {}
set moved 0
for { set c 1 } { $c < $chain_count } { incr c } {
  set target [expr {round(double($total) * $c / $chain_count)}]
  set cut -1
  foreach offset {0 -1 1 -2 2} {
    if { [chain_end_ok $path [expr {$target + $offset}]] } {
      set cut [expr {$target + $offset}]
      break
    }
  }
  if { $cut < 0 } {
    set cut $target
    if { [first_stage $path [expr {$cut - 1}]] } {
      incr cut
    }
    set path [chain_start_on_clock $path $cut $reach_flops]
    set path [chain_end_on_clock $path $cut $reach_flops]
    incr moved
  }
  lappend cuts $cut
}
lappend cuts $total
set path [chain_start_on_clock $path 0 $reach_flops]
set path [chain_end_on_clock $path $total $reach_flops]
puts "scan: $moved cuts took a core clock flop moved to them"

set chains {}
set start 0
foreach cut $cuts {
  lappend chains [lrange $path $start [expr {$cut - 1}]]
  set start $cut
}

# wiring
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "chain\tposition\tinstance\tkind\tinverts\tx_um\ty_um\tdomain"
for { set c 0 } { $c < $chain_count } { incr c } {
  # each chain enters through a buffer of its own beside its first flop
  lassign [lindex $chains $c 0] first_inst first_x first_y
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
  set previous_net [odb::dbNet_create $block "scan_in_buffer_${c}_y"]
  [$buffer findITerm A] connect [port_net "scan_in\[$c\]"]
  [$buffer findITerm Y] connect $previous_net
  $buffer setLocation [expr {round($first_x * $dbu)}] [expr {round($first_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set previous_domain ""
  set previous_clock NULL
  set position 0
  foreach member [lindex $chains $c] {
    lassign $member inst x y domain
    if { $previous_domain != "" && $domain != $previous_domain } {
      set name "scan_lockup_${c}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_out [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_out
      $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $latch setPlacementStatus PLACED
      puts $listing [format "%d\t%d\t%s\tlockup\t0\t%.3f\t%.3f\t%s" $c $position $name $x $y $previous_domain]
      set previous_net $latch_out
      incr lockups
      incr position
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous_net [$output getNet]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    puts $listing [format "%d\t%d\t%s\tflop\t1\t%.3f\t%.3f\t%s" $c $position [$inst getName] $x $y $domain]
    incr position
  }

  # the port was tied low until now
  set port [$block findBTerm "scan_out\[$c\]"]
  set port_net [$port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$c\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}
close $listing

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "scan: $total flops in $chain_count chains of [lsort -integer -unique $lengths], $lockups lockup latches, $paired synchronizers paired, $drawn flops drawn closer, $long_hops hops over $reach um, listed in $::env(SCAN_CHAIN_FILE)"

# supplies of the new port buffers and latches
global_connect
