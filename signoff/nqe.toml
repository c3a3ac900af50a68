# Sign-off configuration of the level nqe. The specification's targets are in the locked limits.
include = ["signoff/nqe.limits.toml", "signoff/nqe.power.toml"]
design = "design.json"
patience = 3

# The build folder, build unless a run names another (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/synth/nqe.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_core_sync.stage_first"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_tree.u_ring_sync.stage_first"]
modes = ["func"]
reason = "the ring reset is asynchronous at the pin and enters a two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request_level", "u_ring_crossing.acknowledge_level", "u_interrupts.core_ready"]
reason = "the four-phase request and acknowledge levels of the ring crossing, and the core's ready level seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.payload_write", "u_ring_crossing.payload_address", "u_ring_crossing.payload_data"]
reason = "the request payload is held while the request level is up and is taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.answer_data"]
to = ["u_ring_crossing.response_data"]
reason = "the answer is held while the acknowledge level is up and is taken in ring_clk only after the synchronized acknowledge"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["m_axi_arlen[0]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is two beats an entry and at most eight entries, so ARLEN is odd and below 16"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the fetch unit counts the beats of every burst from its descriptor and needs no RLAST"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# Faults special to this design
# A one-line fault of the interrupt unit's lowest-vector search, which misses the vector at the top
# of each group of eight above 7. The bench's interrupts run raises those vectors; this entry needs
# the control unit bench, which raises every vector on the unit whose irq_valid and irq_vector are
# the block's ports, to report it as well.
[[fault]]
name = "interrupts_group_top"
patch = "tests/faults/interrupts_group_top.patch"
command = "tests/control/run +verilator+error+limit+100000"
says = "FAIL irq_every_vector"

# Goals of release 3.0, set before its first layout from the synthesis of the
# 3.0 RTL at 0.800 ns (the command output loads only while empty): 80,646 cells
# and 32,482 um2 with the macros, 11,879 um2 of logic. By release 2.0's rule the
# cell goal adds the 1,400 cells by which one unit's count moved between two
# syntheses of the same RTL, 82,046, and the die adds 2% for row rounding and
# growth to the floorplan's outline for that netlist (310.392 x 196.020 um,
# 60,843 um2), 62,060 um2; both are rounded up to the next 500. The core clock's
# period is the release's own goal, 1.25 GHz; the specification's 1.1 GHz stays the
# longest period of the locked limits.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "logic_cells"
max = 82500

[[goal]]
figure = "die_area_um2"
max = 62500
