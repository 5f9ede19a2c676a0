# Delay that a wire to a spare cell adds at SS, for the specification's
# Wire delay table: source, spare and load NAND2x1 in a row, each net a
# ladder of 20 RC segments of one layer, read as SPEF.
set work $::env(WIRE_DELAY_WORK)
set rc_file $::env(WIRE_DELAY_RC)
set segments 20
set lengths {20 25 30}
set layers {M2 M3}

# layer resistance and capacitance per um from the platform's settings
set handle [open $rc_file]
set rc_text [read $handle]
close $handle
foreach layer $layers {
  if {![regexp "set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" \
          $rc_text -> resistance($layer) capacitance($layer)]} {
    error "wire delay: no resistance and capacitance of $layer in $rc_file"
  }
  puts [format "wire_delay rc %s %.6g kohm/um %.6g fF/um" $layer $resistance($layer) $capacitance($layer)]
}

# the cells, with their other inputs held at 1
set netlist $work/wire_delay.v
set handle [open $netlist w]
puts $handle "module wire_delay (in, one, out);
  input in;
  input one;
  output out;
  wire near;
  wire far;
  NAND2x1_ASAP7_75t_L source (.A(in), .B(one), .Y(near));
  NAND2x1_ASAP7_75t_L spare (.A(near), .B(one), .Y(far));
  NAND2x1_ASAP7_75t_L load (.A(far), .B(one), .Y(out));
endmodule"
close $handle

foreach lef $::env(WIRE_DELAY_LEF) {
  read_lef $lef
}
read_liberty $::env(WIRE_DELAY_LIBERTY)
read_verilog $netlist
link_design wire_delay

create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
set_input_transition 20 [get_ports in]
set_case_analysis 1 [get_ports one]

# One net as a ladder of pi segments: half a segment's capacitance at each
# end and a whole one at each inner node. A length of 0 leaves the pins
# joined by a resistance of 0.
proc ladder {net driver receiver length resistance capacitance segments} {
  set nodes [list $driver]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes $net:$node
  }
  lappend nodes $receiver
  set segment_c [expr {$capacitance * $length / $segments}]
  set segment_r [expr {$resistance * $length / $segments}]

  set text "*D_NET $net [expr {$capacitance * $length}]\n*CONN\n*I $driver O\n*I $receiver I\n*CAP\n"
  for {set node 0} {$node <= $segments} {incr node} {
    set share [expr {($node == 0 || $node == $segments) ? 0.5 : 1.0}]
    append text "[expr {$node + 1}] [lindex $nodes $node] [expr {$share * $segment_c}]\n"
  }
  append text "*RES\n"
  for {set node 1} {$node <= $segments} {incr node} {
    append text "$node [lindex $nodes [expr {$node - 1}]] [lindex $nodes $node] $segment_r\n"
  }
  append text "*END\n\n"
  return $text
}

proc read_wires {path near_length far_length resistance capacitance segments} {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wire_delay\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n"
  append text "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n"
  append text [ladder near source:Y spare:A $near_length $resistance $capacitance $segments]
  append text [ladder far spare:Y load:A $far_length $resistance $capacitance $segments]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  read_spef $path
}

proc load_arrival {} {
  return [list [get_property [get_pins load/Y] arrival_max_rise] [get_property [get_pins load/Y] arrival_max_fall]]
}

# the later edge's added delay at the load's output, against no wire
read_wires $work/none.spef 0 0 0 0 $segments
report_checks -from [get_ports in] -to [get_ports out] -digits 3
set bare [load_arrival]
puts [format "wire_delay bare rise %.3f fall %.3f ps" {*}$bare]

foreach layer $layers {
  foreach length $lengths {
    foreach case {spare_to_load out_and_back} {
      set near_length [expr {$case eq "out_and_back" ? $length : 0}]
      read_wires $work/$case.$layer.$length.spef $near_length $length $resistance($layer) $capacitance($layer) $segments
      set arrival [load_arrival]
      set rise [expr {[lindex $arrival 0] - [lindex $bare 0]}]
      set fall [expr {[lindex $arrival 1] - [lindex $bare 1]}]
      puts [format "wire_delay %s %s %d %.3f rise %.3f fall %.3f" $case $layer $length [expr {max($rise, $fall)}] $rise $fall]
    }
  }
}
