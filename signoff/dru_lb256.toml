# The line-buffer derivative at the dense-scene stream load, with the goals
# of its locked limits.
include = ["signoff/dru_lb256.limits.toml", "signoff/dru_lb256.bumps.toml", "signoff/dru.common.toml", "signoff/dru_lb256.macros.toml"]
design = "design_lb256.json"
name = "dru-lb256"

[vars]
flow = "build/flow-lb256"
layout = "eco"
variant = "eco"

# the dense-scene stream as the power and drop load
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "$flow/synth/dru.v"
def = "$flow/dru_$layout.def"
gds = "$flow/results/asap7/dru/$variant/6_final.gds"
