# The all-macro BIST run as the load of power and static drop, on the layout
# that signoff/dru_square.toml signs off, held to the drop goal of the
# stream load.
include = ["signoff/dru.limits.toml", "signoff/dru_square.bumps.toml", "signoff/dru.common.toml", "signoff/dru.macros.toml"]
design = "design.json"
name = "dru-square-bist"

[vars]
flow = "build/flow-square"
layout = "eco"
variant = "eco"

# The bench's window (bist_start_ns to bist_end_ns) is 2,000 ns from 100 ns
# after the start command, and the march takes 2,560 cycles, 2,048 ns at
# 800 ps. The window here ends 1,900 ns after bist_start_ns (1,397.7 ns in
# the bench's bist_pass run), inside the march.
[power]
workload = "test=bist_pass"
from_ns = "bist_start_ns"
to_ns = 3297.7

[files]
synth = "$flow/synth/dru.v"
def = "$flow/dru_$layout.def"
gds = "$flow/results/asap7/dru/$variant/6_final.gds"

[[goal]]
figure = "ir_drop_pct"
max = 2.2
