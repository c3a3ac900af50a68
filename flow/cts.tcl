# Clock trees, port budgets on the built tree, and repair at both corners

source [file dirname [info script]]/setup.tcl

# Scenes: both modes at the slow and the fast corner
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
set shift_sdc $::env(SHIFT_SDC_FILE)
set_mode func
read_stage 8_place
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $tech(libs_ss) $tech(macro_libs)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $tech(libs_ff) $tech(macro_libs)]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set trunk_buffer [lindex $tech(clock_buffers) end]

# Trunk
# The clk pin is on the south edge. A buffer at the pin drives one trunk buffer
# half way to the die centre, and the tree builder takes the trunk buffer's net
# and puts its root at the centre of the sinks. Each further repeater on this
# way added 25 ps of insertion for about 2 ps of wire.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $units}]
set pin_y [expr {[$clock_pin yMax] / double($units) + 2.0}]
set trunk_x [expr {($pin_x + $centre_x) / 2.0}]
set trunk_y [expr {($pin_y + $centre_y) / 2.0}]
set trunk [insert_buffer -buffer_cell $trunk_buffer -net clk -location [list $trunk_x $trunk_y] \
    -buffer_name clk_trunk -net_name clk_trunk]
set trunk_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $trunk]/Y]]]
insert_buffer -buffer_cell $trunk_buffer -net clk -location [list $pin_x $pin_y] \
    -buffer_name clk_port -net_name clk_port
puts "cts: trunk buffer at [format {%.1f %.1f} $trunk_x $trunk_y] um"

# Macro clock gates
# Each macro clock pin hangs behind its own clock gate, which is a sink of the
# register tree. The gate is moved next to the pin, since the pin takes 25 fF
# and a long gated wire would break the clock slew.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_full_name [get_nets -of_objects [get_pins [$inst getName]/CLK]]] ne $trunk_net} {
        error "cts: clock gate [$inst getName] is not on the clk trunk"
    }
    set gated [[$inst findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} {
        error "cts: clock gate [$inst getName] drives no macro"
    }
    set pin_box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set gate_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set gate_x [expr {[$macro_box xMin] / double($units) - 3.0 - [[$inst getMaster] getWidth] / double($units)}]
    } else {
        set gate_x [expr {[$macro_box xMax] / double($units) + 3.0}]
    }
    $inst setLocation [expr {round($gate_x * $units)}] [expr {round($gate_y * $units)}]
    incr gates
}
puts "cts: $gates macro clock gates moved to their macro pins"
detailed_placement

# Trees
# The skew limit keeps the builder from spending skew on data paths, which the
# port budgets and hold at the macros can't afford. The tree nets get no
# non-default rule, since timing repair after the tree can stop on ruled nets
# (ODB-0445). Register clock pins aim at 60 ps of slew, the typical-corner
# limit, at the slow corner. The ring_clk tree stays in the north beside the
# ring logic.
clock_tree_synthesis -clk_nets [list $trunk_net ring_clk] \
    -buf_list $tech(clock_buffers) -root_buf $trunk_buffer \
    -max_skew 25 -max_slew 60 -apply_ndr none
detailed_placement

# Port budgets on the tree
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup keeps the stage margin of 5% of the period. Hold keeps 10 ps at every
# scene for the step to extracted wires, and what remains after routing goes
# to the ECO round. Hold repair keeps the setup margin too: without it, five
# hold buffers at a coalescing bank's write data took that path 2.7 ps below.
set setup_margin [expr {0.05 * $period}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin
detailed_placement
check_placement

write_stage 9_cts
report_stage 9_cts 0.05 placement

# Slack by scene
set report [open $pnr_dir/9_cts.rpt a]
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
    puts $report "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
    puts $report "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
    puts $report "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
close $report
report_checks -path_delay min -scenes {func_ff shift_ff} -sort_by_slack -group_path_count 10 -digits 1 > $pnr_dir/9_cts.hold.rpt
