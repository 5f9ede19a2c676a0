# The macros of the 2:1 and square parts, and the bench run that their
# configurations share beside design.json's twelve.

# views without power groups, made by scripts/strip_macro_power.py
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# The protocol case with the core at 0.9 ns against pclk's 4.0 ns. At 0.8 ns
# the core is exactly a fifth of pclk, which hides a status handshake that
# requests again before the acknowledge falls. The bench keeps the first
# +period_ns that it is given, and design.json's bench has the twelve runs
# that the command allows, so this run stands here.
[[extra_bench]]
top = "dru_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/dru_tb.sv"]
plusargs = ["+test=protocol +period_ns=0.9"]
