include = ["signoff/dru.limits.toml", "signoff/dru.bumps.toml", "signoff/dru.common.toml"]
name = "dru-rev2"
design = "build/rev2/src/design.json"

# The sources are the patched copy that make rev2-src writes, and the
# power load is its workload run, named by its plusargs. The layout is the
# base's hand-off layout changed on its spare cells, and the synthesized
# netlist is that of the patched RTL, which equivalence holds the layout to.
[vars]
flow = "build/flow"
power_run = "+test=workload +cases=build/rev2/src/tests/cases"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/rev2/synth/dru.v"
def = "$flow/dru_rev2.def"
gds = "$flow/results/asap7/dru/rev2/6_final.gds"

[frozen]
start = "build/flow/dru_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]
reason = "revision 2 is a metal-only change of the base on its spare cells: every cell stays as placed, fill included, and the supply layers M8 and M9 keep their straps"

# the goals of release 1.1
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
