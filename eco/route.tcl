# Detailed routing of the patched database, with the wires of untouched nets held,
# then timing on extracted wires as in the 1.0 routing stage

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/hold.tcl

# Scenes: both modes at the slow and the fast corner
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

# Routing
set cells [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] eco11_*]
set cells [lmap name $cells {[ord::get_db_block] findInst $name}]
set violations [route_holding $cells $pnr_dir/11_route.drc.rpt 6]

# The database and DEF go out before extraction, which drops the router's patches.
write_stage 11_route
write_def $pnr_dir/11_route.def
puts "11_route: $violations router violations"

# Timing on extracted wires
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $pnr_dir/11_route.spef
read_spef $pnr_dir/11_route.spef
report_stage 11_route 0 extracted

set report [open $pnr_dir/11_route.rpt a]
puts $report "drc_violations $violations"
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
    puts $report "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
    puts $report "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
    puts $report "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
close $report
report_checks -path_delay min -scenes {func_ff shift_ff} -sort_by_slack -group_path_count 10 -digits 1 > $pnr_dir/11_route.hold.rpt
