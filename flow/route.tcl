# Detailed routing, then timing on extracted wires

source [file dirname [info script]]/setup.tcl

# Scenes: both modes at the slow and the fast corner
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
set ::clock_tree_built 1
set shift_sdc $::env(SHIFT_SDC_FILE)
set_mode func
read_stage 10_global_route
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $tech(libs_ss) $tech(macro_libs)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $tech(libs_ff) $tech(macro_libs)]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

# Routing
detailed_route -output_drc $pnr_dir/11_route.drc.rpt -verbose 1

# The database and DEF go out before extraction, which drops the router's patches.
write_stage 11_route
write_def $pnr_dir/11_route.def

# Router violations
set violations 0
set drc [open $pnr_dir/11_route.drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr violations }
}
close $drc
puts "11_route: $violations router violations"

# Timing on extracted wires
# The timer takes an extraction only through the SPEF.
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $pnr_dir/11_route.spef
read_spef $pnr_dir/11_route.spef
report_stage 11_route 0 extracted

# Slack by scene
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
