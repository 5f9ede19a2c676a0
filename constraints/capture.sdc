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

# Capture leaves scan_en free, so that its path from the port to every scan
# enable and clock-gate test enable is timed with the scan port budget and
# its slew is read. Shift holds it at 1.

source [file join $constraints boundary.tcl]
source [file join $constraints scan_clock.tcl]
source [file join $constraints jtag.tcl]
