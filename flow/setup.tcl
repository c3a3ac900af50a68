# Libraries, constraints and stage reports shared by the layout stages

source $::env(TECH_TCL)
set pnr_dir $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)

foreach lib [concat $tech(libs_ss) $tech(macro_libs)] {
    read_liberty $lib
}

# Tool settings of the team's own flow, if the make include names them
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

proc read_stage {name} {
    global pnr_dir sdc_file tech
    read_db $pnr_dir/$name.odb
    read_sdc $sdc_file
    source $tech(rc)
    set_dont_use $tech(dont_use)
}

# A routed stage in both modes at the slow and the fast corner
# The SDC is read after the SPEF, since its port budgets take a register's
# clock arrival as reference, and that register is chosen on the parasitics
# present when the SDC is read.
proc read_routed_stage {name spef} {
    global pnr_dir sdc_file tech
    read_db $pnr_dir/$name.odb
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty [concat $tech(libs_ss) $tech(macro_libs)]
        define_scene ${mode}_ff -mode $mode -liberty [concat $tech(libs_ff) $tech(macro_libs)]
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    source $tech(rc)
    set_dont_use $tech(dont_use)
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Hold repair with the hold-fix cells of the set-up. The delay cells among them
# fall under the don't-use list, which every stage applies when it reads its
# database, so they are freed for this repair alone and barred again after it;
# the other stages can't pick them as buffers or sizes.
proc repair_hold {args} {
    global tech
    set barred [lmap cell $tech(hold_cells) {
        if {$cell ni $tech(dont_use)} continue
        set cell
    }]
    if {[llength $barred]} { unset_dont_use $barred }
    repair_timing -hold {*}$args
    if {[llength $barred]} { set_dont_use $barred }
}

proc write_stage {name} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
}

# Stage report: setup at SS against the margin, utilization, cells and SLVT share
proc report_stage {name margin_share parasitics} {
    global pnr_dir tech
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set period [get_property [get_clocks clk] period]

    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }

    set std_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set std_area [expr {$std_area + $area}]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *$tech(slvt_suffix) [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set margin [expr {$margin_share * $period}]

    set report [open $pnr_dir/$name.rpt w]
    puts $report "stage $name"
    puts $report "parasitics $parasitics"
    puts $report "period_ps [format %.1f $period]"
    puts $report "margin_ps [format %.1f $margin]"
    puts $report "wns_ps [format %.1f $wns]"
    puts $report "tns_ps [format %.1f $tns]"
    puts $report "wns_against_margin_ps [format %.1f [expr {$wns - $margin}]]"
    puts $report "core_area_um2 [format %.1f $core_area]"
    puts $report "cell_area_um2 [format %.1f $std_area]"
    puts $report "macro_area_um2 [format %.1f $macro_area]"
    puts $report "utilization [format %.4f [expr {($std_area + $macro_area) / $core_area}]]"
    puts $report "cells $cells"
    puts $report "slvt_share [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]"
    close $report

    report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $pnr_dir/$name.paths.rpt
    puts "$name: wns [format %.1f $wns] ps against a margin of [format %.1f $margin] ps, tns [format %.1f $tns] ps, utilization [format %.3f [expr {($std_area + $macro_area) / $core_area}]], $cells cells"
}
