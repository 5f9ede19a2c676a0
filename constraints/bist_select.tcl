# The macro port muxes follow the BIST select register. Synthesis may keep it
# on a flop with only an inverted output, so the held value follows the pin.
set bist_register [get_cells u_mbist.bist_active*]
set bist_output [get_pins -of_objects $bist_register -filter "direction == output"]
set bist_level [expr {$bist_active ^ ([get_property $bist_output lib_pin_name] eq "QN")}]
# macro muxes held by the BIST select register
set_case_analysis $bist_level $bist_output
