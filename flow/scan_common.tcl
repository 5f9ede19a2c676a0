# clock domain of a register: the port or the clock mux that its clock pin
# traces back to, through buffers, inverters and clock gates
proc clock_domain { inst } {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return none
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|INV|HB|ICG|CKINV)} $master] } {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
