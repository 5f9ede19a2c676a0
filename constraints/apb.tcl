set apb [at_mean_arrival pclk]

# APB3 requester
set_input_delay {*}$apb -max 2000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 2000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# The configuration and status handshakes and the core reset state cross
# between pclk and clk through two-flop synchronizers, with the payload held
# while a request is up. Each path is bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# handshake crossing, hold not meaningful
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# handshake and reset state crossings to pclk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# handshake crossing, hold not meaningful
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB reset: presetn reaches only the clear pins of the pclk synchronizer.
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]
# asynchronous APB reset, removal untimed
set_false_path -hold -from [get_ports presetn]
