# The router's first pass on the patched database, with its markers kept
# Same scenes and layers as the routing stage, stopped after the first iteration

source [file dirname [info script]]/../flow/setup.tcl

foreach lib $tech(libs_ff) {
    read_liberty $lib
}
set ::clock_tree_built 1
set_mode func
read_stage 10_global_route
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $tech(libs_ss) $tech(macro_libs)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $tech(libs_ff) $tech(macro_libs)]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

detailed_route -droute_end_iter 1 -output_drc $::env(FIRST_PASS_DRC) -verbose 1
