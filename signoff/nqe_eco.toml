# Sign-off configuration of release 1.1: the functional ECO on the routed 1.0 layout.
# The same locked limits as the level nqe; only the files, the frozen start and the ECO's goals differ.
include = ["signoff/nqe.limits.toml", "signoff/nqe.power.toml"]
design = "$build/eco/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco/synth/nqe.v"
def = "$build/eco/pnr/final.def"
gds = "$build/eco/pnr/final.gds"

# What the ECO keeps of the 1.0 layout
# Not kept: netlist and logic, since the change is functional; base_layers, since the
# added cells take sites and their pins; the metal up to M7 and its vias, which the
# router uses for the added nets and may move around them.
[frozen]
start = "$build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["u_axi_write.writes_outstanding$_DFF_P_", "remap20244", "u_axi_write._11826_", "u_axi_write._12338_", "u_axi_write._12339_"]
reason = "writes_outstanding and its last gate are gone from the RTL of 1.1, and the three gates that only fed its next state go with it; the register was also a clock sink and a scan flop, whose chain now closes over it"

# Goals of the ECO, from the cone that the patch adds: 930 cells from the cone's
# synthesis and up to about 15% more for the repair of the paths through it, the
# 5 cells that the patch removes, no start cell moved, and the cone's 1,185 nets
# (with the loads and the scan link that move to them) plus those that the repair
# changes
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800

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
