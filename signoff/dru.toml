include = ["signoff/dru.limits.toml", "signoff/dru.bumps.toml", "signoff/dru.common.toml", "signoff/dru.macros.toml"]
design = "design.json"

[vars]
flow = "build/flow"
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

# The 1.25 GHz grade: setup at 5 % of the 800 ps period, and power at the
# dense-scene workload within release 1.1's 32.0 mW with its 16.78 mW of
# standard cells scaled by 1.25 / 1.125 and the macros at 16.96 mW. The
# hold buffers are held to 1,500 by the targets check.
[[goal]]
figure = "power_mw"
max = 35.6

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "ir_drop_pct"
max = 2.2
