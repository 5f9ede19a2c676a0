# Revision 2 as a metal-only change of the routed base: the new logic is
# built from spare cells already in place, so no cell is added, moved or
# resized, and only the wires of the nets that gain or lose a pin change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REV2_BASE_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set record [open $::env(REV2_RECORD) w]

# instances by name, without the escapes of bus indices
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc register { name } {
  set found {}
  dict for {key inst} $::by_name {
    if { [string first "$name\$" $key] == 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "rev2: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "rev2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "rev2: [$inst getName] has no output"
}

# a net and the nets that buffers repeat it on
proc repeated { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend nets [[output_pin $inst] getNet]
      }
    }
  }
  return $nets
}

# the one cell that reads every net of the list, directly or through buffers
proc common_reader { nets } {
  set counts {}
  foreach net $nets {
    set readers {}
    foreach copy [repeated $net] {
      foreach iterm [$copy getITerms] {
        if { [$iterm isInputSignal] } {
          dict set readers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    dict for {name inst} $readers {
      dict incr counts $name
    }
  }
  set found {}
  dict for {name count} $counts {
    if { $count == [llength $nets] } {
      lappend found [$::block findInst $name]
    }
  }
  if { [llength $found] != 1 } {
    error "rev2: [llength $found] cells read all of [lmap net $nets {$net getName}]"
  }
  return [lindex $found 0]
}

# spare cells whose inputs are all still tied and whose output is open
proc free_spares { cluster } {
  set free {}
  foreach inst [$::block getInsts] {
    if { ![string match [format "spare_%02d_*" $cluster] [$inst getName]] } {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && ($net == "NULL" || ![string match spare_*_low [$net getName]]) } {
        set open 0
      }
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        set open 0
      }
    }
    if { $open } {
      lappend free $inst
    }
  }
  return $free
}

proc cluster_centre { cluster } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if { [string match [format "spare_%02d_*" $cluster] [$inst getName]] } {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The nearest cluster, from the mean place of the nets' pins, that still
# has every master that the change needs.
proc take_spares { nets masters } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set best ""
  for { set cluster 0 } { $cluster < $::env(SPARE_CLUSTERS) } { incr cluster } {
    set free [free_spares $cluster]
    set picked {}
    foreach master $masters {
      set match ""
      foreach inst $free {
        if { [string match $master* [[$inst getMaster] getName]] && [lsearch $picked $inst] < 0 } {
          set match $inst
          break
        }
      }
      if { $match == "" } {
        break
      }
      lappend picked $match
    }
    if { [llength $picked] != [llength $masters] } {
      continue
    }
    lassign [cluster_centre $cluster] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $cluster $picked]
    }
  }
  if { $best == "" } {
    error "rev2: no cluster has $masters free"
  }
  lassign $best distance cluster picked
  puts $::record [format "cluster %02d, %.1f um from the mean pin of %s" $cluster [expr {$distance / $::dbu}] \
    [join [lmap net $nets {$net getName}] " "]]
  return $picked
}

# nets whose pins change, for routing and for the record
set touched {}
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# one spare gate: its inputs from the tie net to the given nets, its output
# on a new net
proc use_spare { inst inputs output } {
  set tie ""
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [string match spare_*_low [[$iterm getNet] getName]] } {
      error "rev2: [$inst getName]/[[$iterm getMTerm] getName] left on the tie net"
    }
  }
  touch $tie
  set result [odb::dbNet_create $::block $output]
  [output_pin $inst] connect $result
  $inst setDoNotTouch 1
  touch $result
  puts $::record [format "spare %s %s: %s -> %s" [$inst getName] [[$inst getMaster] getName] \
    [join [lmap {pin input} $inputs {format %s=%s $pin [$input getName]}] " "] $output]
  return $result
}

# the readers of a net, except the new gates, move to its replacement
proc move_readers { from to keep } {
  foreach iterm [$from getITerms] {
    if { ![$iterm isInputSignal] || [lsearch $keep [$iterm getInst]] >= 0 } {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

global_route -start_incremental

# Fill rules: a mismatch run with one valid candidate is no longer filled.
# The table read registers hold the record inverted, and a gate for each
# record bit selects the table. A record's class is 1 or 2, so its high bit
# marks a mismatch run, and the change clears a candidate's valid bit, in its
# inverted form, where that bit is set and the other candidate is invalid:
# nvl' = nvl | (mismatch & nvr), and the same for nvr.
set record_bits {valid_left 38 valid_right 51 class_high 25}
for { set bank 0 } { $bank < 2 } { incr bank } {
  foreach {field bit} $record_bits {
    set nets {}
    foreach table {0 1 2} {
      lappend nets [pin_net [register u_back.u_run_tables.read_data\[[expr {64 * (2 * $table + $bank) + $bit}]\]] QN]
    }
    set selected($field) [[output_pin [common_reader $nets]] getNet]
  }
  lassign [take_spares [list $selected(valid_left) $selected(valid_right) $selected(class_high)] \
    {INVx1 INVx1 AO21x1 NAND2x1 NAND2x1}] class_inverter valid_right_inverter left_gate right_nand right_gate
  set prefix rev2_bank${bank}
  set mismatch [use_spare $class_inverter [list A $selected(class_high)] ${prefix}_mismatch]
  set valid_left [use_spare $left_gate [list A1 $mismatch A2 $selected(valid_right) B $selected(valid_left)] \
    ${prefix}_valid_left_n]
  set left_term [use_spare $right_nand [list A $mismatch B $selected(valid_left)] ${prefix}_left_term_n]
  set valid_right_true [use_spare $valid_right_inverter [list A $selected(valid_right)] ${prefix}_valid_right]
  set valid_right [use_spare $right_gate [list A $left_term B $valid_right_true] ${prefix}_valid_right_n]
  move_readers $selected(valid_left) $valid_left [list $left_gate $right_nand]
  move_readers $selected(valid_right) $valid_right [list $left_gate $valid_right_inverter]
}

# ID register: bit 30 of the read data is set by an ID read alone, so its
# next value is the ID read's select. Revision 2 clears bit 0 and sets bit 1
# on that read.
set id_read [pin_net [register u_apb_regs.response_data\[30\]] D]
set bit0 [register u_apb_regs.response_data\[0\]]
set bit1 [register u_apb_regs.response_data\[1\]]
set bit0_next [pin_net $bit0 D]
set bit1_next [pin_net $bit1 D]
lassign [take_spares [list $id_read $bit0_next $bit1_next] {INVx1 NOR2x1 NOR2x1 INVx1}] \
  bit0_inverter bit0_gate bit1_gate bit1_inverter
set bit0_true_n [use_spare $bit0_inverter [list A $bit0_next] rev2_id_bit0_n]
set bit0_new [use_spare $bit0_gate [list A $bit0_true_n B $id_read] rev2_id_bit0]
set bit1_nor [use_spare $bit1_gate [list A $bit1_next B $id_read] rev2_id_bit1_n]
set bit1_new [use_spare $bit1_inverter [list A $bit1_nor] rev2_id_bit1]
foreach {register net} [list $bit0 $bit0_new $bit1 $bit1_new] {
  set iterm [$register findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# IDCODE: bit 28 is captured as 1 in Capture-DR (state 3) with IDCODE
# (instruction 1) selected. The TAP registers give only inverted outputs.
foreach index {0 1 2 3} {
  set state_n($index) [pin_net [register u_tap.state\[$index\]] QN]
  set instruction_n($index) [pin_net [register u_tap.ir\[$index\]] QN]
}
set code_bit [register u_tap.dr_shift\[28\]]
set code_next [pin_net $code_bit D]
lassign [take_spares [list $state_n(0) $instruction_n(0) $code_next] {NOR3x1 NAND3x1 NAND2x1 NOR2x1 AO21x1}] \
  ones_gate zeros_gate zeros_more_gate zeros_all_gate capture_gate
set ones [use_spare $ones_gate [list A $state_n(0) B $state_n(1) C $instruction_n(0)] rev2_idcode_ones]
set zeros_n [use_spare $zeros_gate [list A $state_n(3) B $state_n(2) C $instruction_n(3)] rev2_idcode_zeros_n]
set zeros_more_n [use_spare $zeros_more_gate [list A $instruction_n(2) B $instruction_n(1)] rev2_idcode_zeros_more_n]
set zeros [use_spare $zeros_all_gate [list A $zeros_n B $zeros_more_n] rev2_idcode_zeros]
set code_new [use_spare $capture_gate [list A1 $ones A2 $zeros B $code_next] rev2_idcode_bit28]
set iterm [$code_bit findITerm D]
touch $code_next
$iterm disconnect
$iterm connect $code_new

# only the changed nets are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $record "rerouted $name"
}
puts "rev2: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
global_connect
check_placement
close $record

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
