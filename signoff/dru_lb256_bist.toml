# The all-macro BIST run as the load of power and static drop, on the layout
# that signoff/dru_lb256.toml signs off, held to the goals of its locked
# limits.
include = ["signoff/dru_lb256.limits.toml", "signoff/dru_lb256.bumps.toml", "signoff/dru.common.toml", "signoff/dru_lb256.macros.toml"]
design = "design_lb256.json"
name = "dru-lb256-bist"

[vars]
flow = "build/flow-lb256"
layout = "eco"
variant = "eco"

# the window of the other parts' BIST loads, inside the 2,048 ns march
[power]
workload = "test=bist_pass"
from_ns = "bist_start_ns"
to_ns = 3297.7

[files]
synth = "$flow/synth/dru.v"
def = "$flow/dru_$layout.def"
gds = "$flow/results/asap7/dru/$variant/6_final.gds"
