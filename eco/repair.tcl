# Repair round of the ECO on its routed database: only the paths that the change moved
# Every 1.0 path keeps more than the setup margin below (its worst was 41.8 ps at
# routing), so the repair touches only the paths through the added cone, and
# gives them the margin that the 1.0 layout had over sign-off's own extraction.

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/hold.tcl

foreach lib $tech(libs_ff) {
    read_liberty $lib
}
read_routed_stage 11_route $pnr_dir/11_route.spef
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set block [ord::get_db_block]

set setup_margin 25
set hold_margin 10

# Options of the timing repair that keep every cell where it stands, from the
# tool settings
set ::repair_in_place {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
}

proc net_shapes {} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            # Threshold flavours of a cell share its outline and pins, so a swap needs no new wires
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {}] [$inst getLocation]
        }
        dict set shapes [$net getName] $pins
    }
    return $shapes
}

# scan_en is held by case analysis in both modes; the slew at its loads is
# checked with the case lifted, as in the 1.0 ECO round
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

# Misses against the margins
proc misses {} {
    global setup_margin hold_margin
    set found {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        if {$setup < $setup_margin} { lappend found setup_$name [format %.1f $setup] }
        if {$hold < $hold_margin} { lappend found hold_$name [format %.1f $hold] }
    }
    scan_enable_case 0
    set slew [sta::max_slew_violation_count]
    scan_enable_case 1
    if {$slew > 0} { lappend found slew $slew }
    return $found
}

# A 1.0 cell that the repair resized stays where it is: the fill beside it
# gives way, and where the new size would cover another cell the old size returns
proc fit_in_place {} {
    global block masters
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set kept 0
    set reverted 0
    set fill_removed 0
    foreach inst [$block getInsts] {
        if {[catch {$inst getName} name]} continue
        if {![dict exists $masters $name]} continue
        set old_master [dict get $masters $name]
        if {[[$inst getMaster] getName] eq $old_master} continue
        set box [$inst getBBox]
        set fillers {}
        set blocked 0
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$other eq $inst || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            if {[catch {$other getMaster} master]} continue
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fillers $other
            } else {
                set blocked 1
            }
        }
        if {$blocked} {
            $inst swapMaster [[ord::get_db] findMaster $old_master]
            incr reverted
        } else {
            foreach filler $fillers {
                if {![catch {$filler getName}]} {
                    odb::dbInst_destroy $filler
                    incr fill_removed
                }
            }
            incr kept
        }
    }
    puts "eco repair: $kept resized cells kept in place ($fill_removed fill cells removed), $reverted back to their size"
}

set misses [misses]
puts "eco repair: misses of 11_route: [expr {[llength $misses] ? $misses : {none}}]"

set before [net_shapes]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# The timing repair moves no cell, but its own legalization of new buffers can:
# every 1.0 cell goes back to its place before the fit below
set disturbed {}
proc restore_places {} {
    global block places disturbed
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        lassign [dict get $places $name] location orient
        if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set disturbed [$net getName] 1 }
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
    puts "eco repair: $restored cells back to their 1.0 place"
}

if {[llength $misses]} {
    global_route -start_incremental
    if {[dict exists $misses slew]} {
        scan_enable_case 0
        repair_design -slew_margin 20
        scan_enable_case 1
        restore_places
        fit_in_place
    }
    # Setup in three steps, each only if the one before fell short: threshold
    # swaps, which keep every cell's outline and pins; sizes of the cone's cells;
    # buffers on the cone's nets. A 1.0 cell never changes its size or place,
    # because a larger cell kept in place left shorts to wires beside it that the
    # router did not clear.
    if {[lsearch -glob $misses setup_*] >= 0} {
        repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
        restore_places
        puts "eco repair: setup [format %.1f [worst_slack -max]] ps after threshold swaps"
        set_dont_touch [get_cells *]
        unset_dont_touch [get_cells eco11_*]
        foreach sequence {size,vt_swap size,vt_swap,buffer} {
            if {[worst_slack -max] >= $setup_margin} break
            repair_timing -setup -setup_margin $setup_margin -sequence $sequence -skip_last_gasp
            restore_places
            puts "eco repair: setup [format %.1f [worst_slack -max]] ps after $sequence on the cone"
        }
        unset_dont_touch [get_cells *]
    }
    if {[lsearch -glob $misses hold_*] >= 0} {
        repair_timing -hold -hold_margin $hold_margin {*}$::repair_in_place
        restore_places
        fit_in_place
    }

    # Legalization moves only the new cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $masters $name] || [string match eco11_* $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        set net [$block findNet $name]
        set wire [$net getWire]
        # A net of a cell that the repair moved and that went back is routed again too,
        # since its wires may be gone or its route redone
        if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $disturbed $name]
            && ($wire ne "NULL" || [llength $pins] < 6)} continue
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    # Threshold swaps of 1.0 cells keep every pin's shape, but the router
    # redoes the metal patches of each net on a swapped cell. They are taken
    # back while the router runs and made again after it.
    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [string match eco11_* $name]} continue
        set old_master [[ord::get_db] findMaster [dict get $masters $name]]
        set new_master [$inst getMaster]
        if {$new_master eq $old_master || [$new_master getWidth] != [$old_master getWidth]} continue
        dict set swaps $name $new_master
        $inst swapMaster $old_master
    }
    puts "eco repair: [dict size $swaps] threshold swaps of 1.0 cells held back while routing"
    global_route -end_incremental

    # The held wires make way only around cells that the repair added or resized
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend changed $inst
        } elseif {[[[ord::get_db] findMaster [dict get $masters $name]] getWidth] != [[$inst getMaster] getWidth]} {
            lappend changed $inst
        }
    }
    if {"repair" in $::env(ECO_HOLD)} {
        route_holding $changed $pnr_dir/12_eco.drc.rpt 6
    } else {
        detailed_route -output_drc $pnr_dir/12_eco.drc.rpt -verbose 1
    }
    dict for {name master} $swaps {
        [$block findInst $name] swapMaster $master
    }

    # Threshold swaps on the routed wires, which need no routing, make up
    # for what the route cost against the margin
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $pnr_dir/12_eco.routed.spef
    read_spef $pnr_dir/12_eco.routed.spef
    puts "eco repair: setup [format %.1f [worst_slack -max]] ps on the routed wires"
    if {[worst_slack -max] < $setup_margin} {
        set routed_places {}
        foreach inst [$block getInsts] {
            dict set routed_places [$inst getName] [$inst getLocation]
        }
        repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp {*}$::repair_in_place
        foreach inst [$block getInsts] {
            if {[dict get $routed_places [$inst getName]] ne [$inst getLocation]} {
                error "eco repair: [$inst getName] moved after routing"
            }
        }
        puts "eco repair: setup [format %.1f [worst_slack -max]] ps after threshold swaps on the routed wires"
    }
    puts "eco repair: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets routed again"
} else {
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
puts "eco repair: misses after the round: [expr {[llength [misses]] ? [misses] : {none}}]"

# Utilization without fill, as the floorplan check takes it after the tree
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [$block getCoreArea]
set report [open $pnr_dir/12_eco.floorplan.rpt w]
puts $report "utilization [format %.4f [expr {$area / ([$core dx] * [$core dy] / double($units) / $units)}]]"
close $report
