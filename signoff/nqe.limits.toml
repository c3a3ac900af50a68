# Kakariki-NQE, level nqe: the limits of the block implementation specification.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram7_128x64 = 1.5
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets

[[timing.port]]
name = ["m_axi_*", "db_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_cmd_cycles_per_command"
max = 2.0

[[goal]]
figure = "bench_cpl_cycles_per_completion"
max = 1.0

[[goal]]
figure = "bench_cmd_latency_cycles"
max = 10

[[goal]]
figure = "bench_cpl_latency_cycles"
max = 10

# Outline at 62% utilization: 39,270 um2 of cells and macros over a 1.6:1 core,
# with its 2.16 um ring, gives a die of about 65,500 um2
[[goal]]
figure = "die_area_um2"
max = 66000
