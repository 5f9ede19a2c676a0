source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half_clk [expr {$clk_period / 2.0}]

# In the test modes the tester drives every port of the clk and pclk domains
# from the scan clock, at half its period, and rst_n and presetn are plain data
# through the synchronizer bypass.
set test_inputs [get_ports {in_* paddr* psel penable pwrite pwdata* scan_in* scan_en test_mode rst_n presetn}]
set test_outputs [get_ports {out_* prdata* pready pslverr scan_out*}]
set_input_delay {*}$core -max $half_clk $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $half_clk $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
