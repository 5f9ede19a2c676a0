# The macros of the line-buffer derivative, and its copy of the bench run
# that stands beside the design description's twelve.

# views without power groups, made by scripts/strip_macro_power.py
[[macro]]
name = "fakeram7_256x256"
lib = { typical = "build/views/fakeram7_256x256.lib" }
model = ["tb/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# the protocol case with the core at 0.9 ns, as for the other two parts
[[extra_bench]]
top = "dru_tb"
files = ["tb/fakeram7_256x256.v", "tb/models/fakeram_256x64.v", "tb/dru_tb.sv"]
plusargs = ["+test=protocol +period_ns=0.9"]
