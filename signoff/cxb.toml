include = "signoff/cxb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cxb.v"
def = "build/flow/final/cxb.def"
gds = "build/flow/final/cxb.gds"

[[mode]]
name = "func"
sdc = ["constraints/cxb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxb_shift.sdc"]

# the divider phase output, beside div_sync on clk_root
[[timing.port]]
name = ["div_phase*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# scan ports in the functional mode: no data moves on them, and they keep the west budgets so
# that every pin has a check
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# scan_clk is deselected by the test clock mux in the functional mode
[[timing.port]]
name = ["scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
