# Disparity refinement unit, line-buffer derivative, flat, ASAP7: the
# specification's limits. They are those of the 2:1 part, with the macro
# power counted for the derivative's eight macros.
kind = "block"
kit = "asap7"

# The first synthesis at two lanes gave about 30,000 cells with the macros,
# so that is the planned size; this is the ceiling, twice the estimate
cells = 60000

[limits]
# 3% per rail at 1.25 times the larger load; static drop is linear in current,
# so the workload's own drop may be at most 3 / 1.25 = 2.4%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 256x64's 1.2 mW at 1.125 GHz, scaled to the 1.25 GHz grade and
# rounded up; the 256x256 counts twice the 256x128's 2.23 mW, since its word
# is twice as wide and is accessed half as often per pixel (an estimate: the
# requirements give no figure for this macro)
[power.macro_mw]
fakeram7_256x256 = 4.46
fakeram_256x64 = 1.34

# clocks: the core clock of the 1.25 GHz grade wherever it runs at speed,
# then the same pin as the scan clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "tap"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist", "tap"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# ports in the scan modes: half the scan clock's period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan and TAP ports elsewhere: half the period of their clock
[[timing.port]]
name = ["scan_*", "test_mode", "tdi", "tms", "tdo"]
modes = ["func", "bist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# stream input from the stereo engine, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.355]

# stream output to the vision DMA, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist", "tap"]
output_ns = [0.0, 0.445]

# APB3, south edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: output pixels per core cycle while a line streams at full rate
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# output latency beyond two programmed line times, in core cycles
[[goal]]
figure = "bench_latency_extra_cycles"
min = 0
max = 16

# outline fixed at RTL freeze: a 243.0 x 121.5 um core at 54% utilization,
# 246.996 x 125.280 um with its margin; the derivative's own outline, 2:1 at
# 54%, must fit under it
[[goal]]
figure = "die_area_um2"
max = 30944

# the low-power revision's goals: the dense-scene workload's power, with
# the timing and drop goals of the 1.25 GHz grade kept under it
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "ir_drop_pct"
max = 2.2
