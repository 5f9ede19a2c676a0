source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half_clk [expr {$clk_period / 2.0}]

# In the test modes the tester drives every port of the clk and pclk domains
# from the scan clock, at half its period, and rst_n is plain data through the
# synchronizer bypass.
set test_inputs [get_ports {in_* paddr* psel penable pwrite pwdata* scan_in* scan_en test_mode rst_n}]
set test_outputs [get_ports {out_* prdata* pready pslverr scan_out*}]
set_input_delay {*}$core -max $half_clk $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $half_clk $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# The first two stages of each reset synchronizer are off the chains, and the
# bypass leaves them unobserved in test mode. The release of rst_n at their
# clear pins therefore needs no removal margin.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync_core.clear_*/RESETN]

# APB reset: presetn clears only those stages of the APB synchronizer here.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
# asynchronous APB reset, removal untimed
set_false_path -hold -from [get_ports presetn]
