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
set root_buffer [lindex $tech(clock_buffers) end]

# Macro clock gates
# Each macro clock pin hangs behind its own clock gate, which is a sink of the
# register tree. The gate is moved next to the pin, since the pin takes 25 fF
# and a long gated wire would break the clock slew. The register clock gates
# of the RTL stay where placement put them, beside their flops.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} continue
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
if {$gates != 31} {
    error "cts: found $gates macro clock gates, expected 31"
}
detailed_placement

# Trees
# Both trees grow from their clock ports through the clock gates, so that the
# builder balances the flops behind a gate against the free ones. With the
# gated nets listed in -clk_nets, each got a tree of its own that was not
# balanced against the rest (241 ps of register skew at SS on a trial netlist
# with 3,494 gates). Without that list
# a trunk buffer put in first is buffered again (33 ps more insertion), so clk
# has none and the builder buffers the way from the south pin itself.
# The skew limit keeps the builder from spending skew on data paths, which the
# port budgets and hold at the macros can't afford. The tree nets get no
# non-default rule, since timing repair after the tree can stop on ruled nets
# (ODB-0445). Register clock pins aim at 50 ps of slew at the slow corner, on
# placement's wire estimate. Aimed at the typical corner's 60 ps limit itself,
# the routed wires took a clock gate's net across the fetch buffer column to
# 70 ps at SS, and sign-off read 65 ps at TT (run 023d).
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $root_buffer \
    -max_skew 25 -max_slew 50 -apply_ndr none
detailed_placement

# Port budgets on the tree
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that write the macros
# A fakeram or fakeregfile input asks 50 ps of hold, and the register that
# writes it sits beside the pin, one inverter away, with the macro's clock gate
# on the same level of the tree: 1.0 spent 1,712 hold cells on macro inputs.
# A register that writes a macro input short of the hold margin gets its clock
# one buffer later. Registers on port paths keep their place in the tree, since
# sign-off holds them near the mean arrival, and so do those whose own inputs
# have no room for the delay.
set hold_margin 10
set writer_room 45
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *clk $name]} continue
        lappend macro_inputs [$inst getName]/$name
    }
}
set port_registers {}
set functional_inputs [get_ports -filter "direction == input" {m_axi_* db_* irq_* cmd_* cpl_* scan_in*}]
foreach pin [concat [get_fanout -from $functional_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set port_registers [get_full_name $cell] 1 }
}

# The delay leaves a register's paths from itself as they are, so the room is
# judged on the paths from other startpoints. Path objects go stale at the next
# search, so the startpoints are collected first.
set starts {}
foreach path [find_timing_paths -path_delay min -scenes {func_ff shift_ff} -to [get_pins $macro_inputs] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set register [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$register ne ""} { dict set starts [get_full_name $register] 1 }
}
set writers {}
set judged {}
foreach name [dict keys $starts] {
    if {[dict exists $port_registers $name]} {
        dict set judged $name port
        continue
    }
    set room 1
    foreach into [find_timing_paths -path_delay min -scenes {func_ff shift_ff} -to [get_pins $name/D] \
            -group_path_count 50 -endpoint_path_count 50] {
        if {[get_full_name [get_cells -quiet -of_objects [get_property $into startpoint]]] eq $name} continue
        set room [expr {[get_property $into slack] >= $hold_margin + $writer_room}]
        break
    }
    if {!$room} {
        dict set judged $name tight
        continue
    }
    dict set judged $name moved
    dict set writers $name [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
}
set on_port_paths [llength [lsearch -all [dict values $judged] port]]
set without_room [llength [lsearch -all [dict values $judged] tight]]
set leaves {}
dict for {name net} $writers {
    dict lappend leaves $net $name/CLK
}
dict for {net pins} $leaves {
    insert_buffer -buffer_cell [lindex $tech(clock_buffers) 0] -load_pins [get_pins $pins] \
        -buffer_name macro_writer_clock -net_name macro_writer_clock
}
detailed_placement
puts "cts: [dict size $writers] registers that write macros clocked one buffer later, on [dict size $leaves] leaf nets ($on_port_paths on port paths and $without_room without room left as they were)"

# Scan order along the tree
# The stitch went by location before there was a tree, so neighbours in a chain
# often hang on different branches. A shift path is a bare QN to SI wire, and
# across branches the derates on the clock paths below the split ate its hold
# slack: 1.0 spent 4,748 hold cells on SI pins. Each chain keeps its flops and
# is stitched again so that the flops of one leaf net follow each other and the
# leaf nets follow the tree, each branch in the order that the stitch first
# reached it.

# Clock nets from the root down to a clock pin
proc clock_path {iterm} {
    global clock_paths
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[info exists clock_paths($key)]} {
            set path [concat $clock_paths($key) $path]
            break
        }
        set path [linsert $path 0 $key]
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set upstream [$inst findITerm $input]
        if {$upstream eq "NULL"} break
        set net [$upstream getNet]
    }
    set clock_paths([[$iterm getNet] getName]) $path
    return $path
}

# The scan input a net reaches, directly or through the buffers and inverters
# that repair put on it
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
            set found [next_scan_flop [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# A net that lost its last load, and the buffers and inverters that drove only it
proc drop_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set chain_report [open $pnr_dir/scan_chains.rpt]
gets $chain_report
set chain_lines [split [string trim [read $chain_report]] "\n"]
close $chain_report

set hops_before 0
set hops_after 0
set hops 0
set report [open $pnr_dir/scan_chains_tree.rpt w]
puts $report "chain domain length first last"
foreach line $chain_lines {
    lassign [regexp -all -inline {\S+} $line] chain domain
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set iterm [next_scan_flop $head]
    set head_iterm $iterm
    while {$iterm ne ""} {
        lappend flops [$iterm getInst]
        set iterm [next_scan_flop [[[$iterm getInst] findITerm QN] getNet]]
    }
    set head_net [$head_iterm getNet]

    # Synchronizer stages stay together, first stage first
    set units {}
    set skip 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {$skip} { set skip 0; continue }
        set inst [lindex $flops $index]
        if {[regexp {\.stage_first(\[[0-9]+\])?\$} [$inst getName]]} {
            lappend units [list $inst [lindex $flops [expr {$index + 1}]]]
            set skip 1
        } else {
            lappend units [list $inst]
        }
    }

    # Sort key: at every level of the tree, the first unit that reached that branch
    array unset first_reach
    set keyed {}
    set index 0
    set previous_leaf ""
    foreach unit $units {
        set path [clock_path [[lindex $unit 0] findITerm CLK]]
        set key ""
        foreach net $path {
            if {![info exists first_reach($net)]} { set first_reach($net) $index }
            append key [format %06d $first_reach($net)]
        }
        lappend keyed [list "$key.[format %06d $index]" $unit]
        foreach inst $unit {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_before }
            set previous_leaf $leaf
        }
        incr index
    }
    # The last flop stays last, so the way on to scan_out, which may share
    # buffers and inverters with the flop's logic, keeps its cells and its
    # polarity
    set ordered {}
    foreach item [lsort -ascii -index 0 [lrange $keyed 0 end-1]] {
        lappend ordered {*}[lindex $item 1]
    }
    lappend ordered {*}[lindex $keyed end 1]

    # Stitch again
    set previous_net $head_net
    set previous_leaf ""
    foreach inst $ordered {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $previous_net} {
            $si disconnect
            $si connect $previous_net
            drop_unloaded $old
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_after }
        set previous_leaf $leaf
        set previous_net [[$inst findITerm QN] getNet]
        incr hops
    }
    puts $report "$chain $domain [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
}
close $report
puts "cts: scan chains along the tree, $hops_after leaf changes in $hops flops ($hops_before before)"

estimate_parasitics -placement

# Repair
# Setup keeps the stage margin of 5% of the period. Hold keeps 10 ps at every
# scene for the step to extracted wires, and what remains after routing goes
# to the ECO round. Hold repair keeps the setup margin too: without it, five
# hold buffers at a coalescing bank's write data took that path 2.7 ps below.
set setup_margin [expr {0.05 * $period}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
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
