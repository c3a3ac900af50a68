# ECO round on the routed database: repair of the last setup and hold misses

source [file dirname [info script]]/setup.tcl

# Scenes: both modes at the slow and the fast corner, on the router's extraction
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
read_routed_stage 11_route $pnr_dir/11_route.spef
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set block [ord::get_db_block]

# Misses
# Hold counts as missed below 10 ps: sign-off extracts on its own and read
# hold on an input path 1.8 ps worse than this session.
set hold_margin 10
set misses {}
foreach scene [get_scenes *] {
    set name [get_name $scene]
    set setup [worst_slack -max -scene $name]
    set hold [worst_slack -min -scene $name]
    if {$setup < 0} { lappend misses setup_$name [format %.1f $setup] }
    if {$hold < $hold_margin} { lappend misses hold_$name [format %.1f $hold] }
}

# scan_en is held by case analysis in both modes, so no repair has seen the
# slew at its loads since placement, and the tree and hold buffers have moved
# them since. Sign-off read eight SE pins up to 25% over the limit in run 016.
# The case is lifted for the design repair below and set again after it.
proc scan_enable_case {held} {
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        if {$held} {
            set_case_analysis $value [get_ports scan_en]
        } else {
            unset_case_analysis [get_ports scan_en]
        }
    }
}

scan_enable_case 0
set slew_misses [sta::max_slew_violation_count]
scan_enable_case 1
if {$slew_misses > 0} { lappend misses slew $slew_misses }
puts "eco: misses of 11_route: [expr {[llength $misses] ? $misses : {none}}]"

# Each net's pins, with their cell and place, to find the nets that an edit touched
proc net_shapes {} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }
        dict set shapes [$net getName] $pins
    }
    return $shapes
}

if {[llength $misses]} {
    set before [net_shapes]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Repair
    global_route -start_incremental
    scan_enable_case 0
    repair_design -slew_margin 20
    scan_enable_case 1
    repair_timing -setup
    repair_hold -hold_margin $hold_margin

    # Legalization moves only the new and the resized cells, so every other
    # cell is locked around it.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires and are routed again
    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    global_route -end_incremental
    detailed_route -output_drc $pnr_dir/12_eco.drc.rpt -verbose 1
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets routed again"
} else {
    puts "eco: setup and hold are met on the routed database, nothing to repair"
    file copy -force $pnr_dir/11_route.drc.rpt $pnr_dir/12_eco.drc.rpt
}

set violations 0
set drc [open $pnr_dir/12_eco.drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr violations }
}
close $drc
puts "12_eco: $violations router violations"

write_stage 12_eco
write_def $pnr_dir/12_eco.def

extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $pnr_dir/12_eco.spef
read_spef $pnr_dir/12_eco.spef
report_stage 12_eco 0 extracted

set report [open $pnr_dir/12_eco.rpt a]
puts $report "drc_violations $violations"
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
    puts $report "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
    puts $report "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
    puts $report "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
close $report
