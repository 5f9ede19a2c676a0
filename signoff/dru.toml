include = ["signoff/dru.limits.toml", "signoff/dru.bumps.toml", "signoff/dru.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
layout = "eco"
variant = "eco"
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "$flow/synth/dru.v"
def = "$flow/dru_$layout.def"
gds = "$flow/results/asap7/dru/$variant/6_final.gds"

# release 1.1: power and margins at the dense-scene workload, with the
# hold buffers held to 1,500 by the targets check
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "setup_slack_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "ir_drop_pct"
max = 2.2
