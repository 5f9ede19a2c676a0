source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half_clk [expr {$clk_period / 2.0}]

# stream input from the stereo engine
set_input_delay {*}$core -max 355 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# stream output to the vision DMA
set_output_delay {*}$core -max 445 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# scan and test control
set_input_delay {*}$core -max $half_clk [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $half_clk [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Core reset: rst_n reaches only the clear pins of the first two synchronizer
# stages. Its release is bounded to one clock period and removal is not timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# asynchronous core reset, removal untimed
set_false_path -hold -from [get_ports rst_n]
