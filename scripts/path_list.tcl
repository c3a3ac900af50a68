# Setup paths of a layout stage at SS, one line an endpoint, for scripts/path_classes.py
# Run in the layout tool with the flow's environment and PATH_STAGE (a database
# under PNR_DIR), PATH_LIMIT (slack in ps, paths at or below it) and PATH_OUT.
# Parasitics are estimated from the placement. For a stage after the clock tree,
# PATH_TREE=1 reads the constraints with the tree built and propagates the clocks.

source [file dirname [info script]]/../flow/setup.tcl
set tree [expr {[info exists ::env(PATH_TREE)] && $::env(PATH_TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_stage $::env(PATH_STAGE)
if {$tree} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

proc object_kind {object} {
    if {[get_ports -quiet [get_full_name $object]] ne ""} { return port }
    set cell [get_cells -quiet -of_objects $object]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match fakeregfile* $master]} { return macro }
    if {[string match ICG* $master]} { return gate }
    return register
}

set out [open $::env(PATH_OUT) w]
puts $out "period_ps\t[get_property [get_clocks clk] period]"
puts $out "slack_ps\tlevels\tstart_kind\tend_kind\tstartpoint\tendpoint"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(PATH_LIMIT)] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    # Two points a cell: its input and its output pin
    set levels [expr {([llength [get_property $path points]] - 2) / 2}]
    puts $out [join [list [format %.1f [get_property $path slack]] $levels [object_kind $start] \
        [object_kind $end] [get_full_name $start] [get_full_name $end]] "\t"]
    incr count
}
puts $out "endpoints\t$count"
close $out
puts "path_list: $count endpoints at or below $::env(PATH_LIMIT) ps"
