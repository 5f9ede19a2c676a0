# clock wires priced on M5, where the trunks run
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    error "macro [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"
