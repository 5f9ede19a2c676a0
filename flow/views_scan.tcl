source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEW_ODB)
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]

# Loads on the scan path from a net, through buffers and inverters: the scan
# input of a flop, the data input of a lockup latch, or a scan output port.
# Each is returned with the parity of the inverters passed on the way.
proc scan_loads { net } {
  set found {}
  set waiting [list [list $net 0]]
  while { [llength $waiting] } {
    set waiting [lassign $waiting entry]
    lassign $entry net parity
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        lappend found [list flop $inst $parity]
      } elseif { $pin == "D" && [regexp {^D[HL]Lx} $master] } {
        lappend found [list lockup $inst $parity]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend waiting [list [[$inst findITerm Y] getNet] $parity]
      } elseif { [regexp {^INV} $master] } {
        lappend waiting [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

# chains from their ports
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set chains {}
for { set c 0 } { $c < $chain_count } { incr c } {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set parity 0
  set members {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      error "scan chain $c: [llength $loads] scan loads after [llength $members] cells: $loads"
    }
    lassign [lindex $loads 0] kind object step
    set parity [expr {$parity ^ $step}]
    if { $kind == "port" } {
      if { $object != "scan_out\[$c\]" } {
        error "scan chain $c ends on $object"
      }
      break
    }
    if { $kind == "flop" } {
      set output [expr {[$object findITerm QN] != "NULL" ? "QN" : "Q"}]
      set input SI
    } else {
      set output Q
      set input D
    }
    lappend members [list $kind $object $input $output $parity [clock_domain $object]]
    set net [[$object findITerm $output] getNet]
    if { $output == "QN" } {
      set parity [expr {1 - $parity}]
    }
  }
  lappend chains [list $members $parity]
}

# Pin settings and the scan clock of each test mode, as their constraints
# set them. The top level of each file is run with the timing commands
# recorded and everything else ignored.
proc mode_settings { file } {
  set reader [interp create]
  $reader eval {
    set recorded {}
    proc get_ports { name } { return $name }
    proc get_clocks { name } { return $name }
    proc set_case_analysis { value objects } { lappend ::recorded [list pin $objects $value] }
    proc create_clock { args } {
      set name [lindex $args [expr {[lsearch $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch $args -period] + 1}]]
      lappend ::recorded [list clock $name $period]
    }
    proc source { args } { }
    proc file { args } { }
    proc unknown { args } { }
  }
  set source [open $file]
  $reader eval [read $source]
  close $source
  set recorded [$reader eval { set recorded }]
  interp delete $reader
  return $recorded
}

set listing [open $::env(VIEW_DIR)/dru_scan.txt w]
puts $listing "# scan chains of [$block getName], traced from the final layout"
puts $listing "# mode     MODE PORT VALUE ..."
puts $listing "# clock    MODE CLOCK PERIOD_PS"
puts $listing "# chain    CHAIN SCAN_IN SCAN_OUT FLOPS LOCKUPS INVERTING"
puts $listing "# segment  CHAIN SEGMENT FIRST LAST FLOPS CLOCK_TREE LOCKUP"
puts $listing "# cell     CHAIN POSITION INSTANCE KIND SCAN_INPUT SCAN_OUTPUT CLOCK_TREE PARITY"
puts $listing "# PARITY is 1 where the scan input of a cell holds the inverse of the bit shifted in at SCAN_IN,"
puts $listing "# and INVERTING the same at SCAN_OUT. Positions count flops and lockup latches alike."
foreach mode {shift capture} {
  set pins {}
  foreach entry [mode_settings $::env(VIEW_CONSTRAINTS)/$mode.sdc] {
    lassign $entry kind name value
    if { $kind == "pin" } {
      lappend pins $name $value
    } elseif { $name == "clk" } {
      puts $listing "clock\t$mode\tclk\t$value"
    }
  }
  # The test procedure's values. Capture times scan_en as an input, so only
  # shift holds it in the constraints, and where they hold a port they must
  # agree.
  foreach {pin value} [dict get {shift {test_mode 1 scan_en 1} capture {test_mode 1 scan_en 0}} $mode] {
    if { [dict exists $pins $pin] && [dict get $pins $pin] != $value } {
      error "scan: $mode.sdc holds $pin at [dict get $pins $pin], the procedure at $value"
    }
    dict set pins $pin $value
  }
  puts $listing "mode\t$mode\t[join $pins \t]"
}

# chains, segments of one clock tree each, and cells in shift order
for { set c 0 } { $c < $chain_count } { incr c } {
  lassign [lindex $chains $c] members parity
  set flops [llength [lsearch -all -index 0 $members flop]]
  set lockups [expr {[llength $members] - $flops}]
  puts $listing "chain\t$c\tscan_in\[$c\]\tscan_out\[$c\]\t$flops\t$lockups\t$parity"
}
for { set c 0 } { $c < $chain_count } { incr c } {
  set members [lindex $chains $c 0]
  set segment 0
  set first 0
  set flops 0
  for { set position 0 } { $position < [llength $members] } { incr position } {
    lassign [lindex $members $position] kind inst input output parity tree
    if { $kind == "flop" } {
      incr flops
    }
    set last [expr {$position == [llength $members] - 1}]
    if { $kind == "lockup" || $last } {
      set lockup [expr {$kind == "lockup" ? [$inst getName] : "-"}]
      puts $listing "segment\t$c\t$segment\t$first\t$position\t$flops\t$tree\t$lockup"
      incr segment
      set first [expr {$position + 1}]
      set flops 0
    }
  }
}
for { set c 0 } { $c < $chain_count } { incr c } {
  set position 0
  foreach member [lindex $chains $c 0] {
    lassign $member kind inst input output parity tree
    puts $listing "cell\t$c\t$position\t[$inst getName]\t$kind\t$input\t$output\t$tree\t$parity"
    incr position
  }
}
close $listing

# the same order as the SCANCHAINS section of a DEF
set def [open $::env(VIEW_DIR)/dru_scan.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN [$block getName] ;"
puts $def "UNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;"
puts $def ""
puts $def "SCANCHAINS $chain_count ;"
for { set c 0 } { $c < $chain_count } { incr c } {
  puts $def "  - chain_$c"
  puts $def "    + START PIN scan_in\[$c\]"
  puts $def "    + ORDERED"
  set tree ""
  foreach member [lindex $chains $c 0] {
    lassign $member kind inst input output parity domain
    if { $domain != $tree } {
      puts $def "      # clock tree $domain"
      set tree $domain
    }
    puts $def "      [$inst getName] ( IN $input ) ( OUT $output )"
  }
  puts $def "    + STOP PIN scan_out\[$c\] ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def

puts "scan: $chain_count chains traced from the final layout"
