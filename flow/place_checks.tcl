source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

set failures {}

# constraint names that match nothing
# The finders are wrapped while the mode's own SDC is read, so that any
# query without -quiet that finds nothing is counted.
set unmatched {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder checked_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [checked_FINDER {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "FINDER $args"
    }
    return $found
  }]
}
set ::clock_tree_built 0
source $::env(CHECKED_SDC)
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder {}
  rename checked_$finder $finder
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints, clocks and loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "timing setup: unconstrained endpoints, unclocked registers, loops or clock faults (listed above)"
}

# macros: placed, inside the core, legal orientation, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
}
set expected [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 10}]
if {[llength $macros] != $expected} {
  lappend failures "[llength $macros] macros found, $expected expected"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid of $net_name: $message"
  }
}

# placement legality
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS placement checks: constraints, endpoints, macros, supplies and legality"
