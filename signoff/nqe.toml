# Sign-off configuration of the level nqe. The specification's targets are in the locked limits.
include = ["signoff/nqe.limits.toml", "signoff/nqe.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/nqe.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nqe_shift.sdc"]

# Macros and their models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets beyond the specification's
# In the functional mode the scan outputs carry the last flop of each chain to the
# chip's test logic on the south edge; they are budgeted like the west interface.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
