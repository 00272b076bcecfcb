include = "signoff/penticton.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/penticton/synth/penticton.v"
def = "build/penticton/final/penticton.def"
gds = "build/penticton/final/penticton.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/penticton_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penticton_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# PORT BUDGETS
# The scan pins carry delays in func too, at the shift budget of 30% of the clk period, so that
# every input and output has a bound in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2856]
output_ns = [0.0, 0.2856]
