# nqe functional mode (times in ps, capacitance in fF)

# Clocks
set clk_period 800
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held low, so the scan flops take their functional data and the
# macro clock gates open only on an access.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have only a typical view, so they carry twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West: AXI master, doorbells and interrupts
set west_inputs [get_ports -filter "direction == input" {m_axi_* db_* irq_*}]
set west_outputs [get_ports -filter "direction == output" {m_axi_* db_* irq_*}]
set_input_delay {*}$core_clock -max 365 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 365 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# East: command stream and completion link
set east_inputs [get_ports -filter "direction == input" {cmd_* cpl_*}]
set east_outputs [get_ports -filter "direction == output" {cmd_* cpl_*}]
set_input_delay {*}$core_clock -max 455 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 455 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# North: register ring
set_input_delay {*}$ring_clock -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# South: scan data
# The chains carry no data in this mode, but their ports stay timed: the clk
# chains at the west budget, the ring_clk chain (bit 16) at its shift budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 365 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 365 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# Each reset enters a two-flop synchronizer in its own domain, so only the wire
# to the first stage is bounded, at one period of that domain, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Control goes through nqe_sync and the payload registers hold still while the
# handshake runs, so each direction is bounded at one clk period without hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
