# Budget of the added logic, in ps
# The CQ numbers under query come from registers beside the register file and reach
# the comparators by the write unit through a buffer tree, about 240 ps after the
# clock; the entries' CQ numbers start beside them. The enable of the configured
# CQ and the status flags take about 440 ps after the cone's outputs (worst path
# of the ECO's first routing, from u_registers.config_queue).
create_clock -name clk -period 909
set_input_delay 120 -clock clk [all_inputs]
set_input_delay 240 -clock clk [get_ports {config_queue_n* request_queue_n*}]
set_output_delay 440 -clock clk [all_outputs]
