# Global routing on M2 to M7 and timing on the routes

source [file dirname [info script]]/setup.tcl

# Scenes: both modes at the slow and the fast corner
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
set ::clock_tree_built 1
set shift_sdc $::env(SHIFT_SDC_FILE)
set_mode func
read_stage 9_cts
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $tech(libs_ss) $tech(macro_libs)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $tech(libs_ff) $tech(macro_libs)]
}
set_propagated_clock [all_clocks]

# Layers
# M8 and M9 carry only the supply mesh. M1 holds the cell pins and rails.
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

# Routing
# M6 is the only horizontal layer over the macros, and it carried the largest
# share of the routes, most of it over the tag table. Without an adjustment the
# detailed router left markers on M6 and M4 there. A 10% cut cleared them with
# no overflow, and 20% or more left the global route with overflow.
set_global_routing_layer_adjustment M6 0.1
set congestion $pnr_dir/10_global_route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose

# Timing on the routes
# No repair runs here. On the first full-size run the routes read setup 280 ps
# worse than the extracted wires after detailed routing (-262 against +19 ps),
# while the placement estimate was within 7 ps, so a repair here would chase
# misses that are not there. The routed database gets its own ECO round.
estimate_parasitics -global_routing

write_stage 10_global_route
write_def $pnr_dir/10_global_route.def
report_stage 10_global_route 0 global_routing

# Slack by scene, and the gcells that overflow, which the router lists in the
# congestion report only where there are any
set overflow 0
if {[file exists $congestion]} {
    set listed [open $congestion]
    while {[gets $listed line] >= 0} {
        if {[string match "*violation type:*" $line]} { incr overflow }
    }
    close $listed
}
set report [open $pnr_dir/10_global_route.rpt a]
puts $report "overflow_gcells $overflow"
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
    puts $report "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
    puts $report "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
    puts $report "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
close $report
report_checks -path_delay min -scenes {func_ff shift_ff} -sort_by_slack -group_path_count 10 -digits 1 > $pnr_dir/10_global_route.hold.rpt
