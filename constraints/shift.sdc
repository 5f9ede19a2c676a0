set clk_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set constraints [file dirname [info script]]

# Test mode: the clock mux gives the pclk domain clk, and rst_n drives every
# domain reset through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# scan chains shifting
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n released while it shifts, so the reset bypass
# carries no transition in this mode.
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints boundary.tcl]
source [file join $constraints scan_clock.tcl]
source [file join $constraints jtag.tcl]
