# one corner a session, so that no corner's edges mix into another's
set corner $::env(CLOCK_TREE_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The figures are the tree's own delays, so the OCV derates of the
# constraints are taken off.
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(STAGE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
  default {
    error "unknown parasitics $::env(STAGE_PARASITICS)"
  }
}

set block [ord::get_db_block]
set port [$block findBTerm $::env(CLOCK_TREE_PORT)]
if { $port == "NULL" } {
  error "no port $::env(CLOCK_TREE_PORT)"
}
set picoseconds [expr {[sta::unit_scale time] * 1e12}]

proc arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    error "no arrival at $pin"
  }
  return [format %.2f [expr {$value * $::picoseconds}]]
}

# Walk down from the port. Each cell that passes the edge on is a level,
# clock gates included, and the gates are counted apart as well. Every line
# names the tree cell that drives it (the port for the root), so that the
# branches below each gate can be rebuilt from the file.
set out [open $::env(CLOCK_TREE_FILE) w]
puts $out "corner\t$corner"
puts $out "port\t[$port getName]"
puts $out "parasitics\t$::env(STAGE_PARASITICS)"
set frontier [list [list [$port getNet] 0 0 [$port getName]]]
set buffers 0
while { [llength $frontier] > 0 } {
  set frontier [lassign $frontier entry]
  lassign $entry net level gates driver
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    set pin "$name/[[$iterm getMTerm] getName]"
    set master_name [$master getName]
    if { [$master isBlock] } {
      puts $out "sink\tmacro\t$pin\t$level\t$gates\t$driver\t[arrival $pin]"
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      incr buffers
      puts $out "buffer\t$name\t$master_name\t[expr {$level + 1}]\t$driver\t[arrival $pin]"
      set driven [[$inst findITerm Y] getNet]
      if { $driven != "NULL" } {
        lappend frontier [list $driven [expr {$level + 1}] $gates $name]
      }
    } elseif { [regexp {^ICG} $master_name] } {
      puts $out "gate\t$name\t$master_name\t[expr {$level + 1}]\t$driver\t[arrival $pin]"
      set driven [[$inst findITerm GCLK] getNet]
      if { $driven != "NULL" } {
        lappend frontier [list $driven [expr {$level + 1}] [expr {$gates + 1}] $name]
      }
    } elseif { [$master isSequential] } {
      puts $out "sink\tregister\t$pin\t$level\t$gates\t$driver\t[arrival $pin]"
    } else {
      # a clock mux, whose other input the mode selects
      puts $out "other\t$pin\t$master_name\t$level\t$driver"
    }
  }
}
puts $out "buffers\t$buffers"
puts $out "end"
close $out
