set jtag [at_mean_arrival tck]
set half_tck 10000

# TAP inputs, sampled on the rising edge
set_input_delay {*}$jtag -max $half_tck [get_ports {tdi tms}]
set_input_delay {*}$jtag -min 0 [get_ports {tdi tms}]

# TDO is launched on the falling edge of tck and sampled on the next rising
# edge, so its budget counts from the falling edge.
set_output_delay {*}$jtag -clock_fall -max $half_tck [get_ports tdo]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports tdo]

# The BIST start request and its mask cross from tck to clk by a four-phase
# handshake, BUSY and DONE return through synchronizers and the result fields
# are read only once DONE is seen. Each path is bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# BIST start handshake, hold not meaningful
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status crossing to tck
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# BIST status crossing, hold not meaningful
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# TAP reset: trst_n clears the TAP flops directly, without a synchronizer, so
# that the controller leaves Test-Logic-Reset on the first edge after release.
set_max_delay -ignore_clock_latency $half_tck -from [get_ports trst_n]
# asynchronous TAP reset, removal untimed
set_false_path -hold -from [get_ports trst_n]
