# Scan stitch by location: 16 chains on clk, one on ring_clk

source [file dirname [info script]]/setup.tcl
read_stage 6_global_place

set block [ord::get_db_block]
set chains_per_domain {clk 16 ring_clk 1}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops and their domains
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_per_domain $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend domains $root $inst
}

# Units: a synchronizer's two stages go into a chain together, first stage
# first, so a chain never ends on a first stage.
proc units_of {flops} {
    set stages {}
    set units {}
    foreach inst $flops {
        if {[regexp {^(.*)\.stage_(first|last)(\[[0-9]+\])?\$} [$inst getName] -> path stage bit]} {
            dict set stages $path$bit $stage $inst
        } else {
            lappend units [list $inst]
        }
    }
    dict for {key pair} $stages {
        if {![dict exists $pair first] || ![dict exists $pair last]} {
            error "scan_stitch: synchronizer $key lacks a stage"
        }
        lappend units [list [dict get $pair first] [dict get $pair last]]
    }
    return $units
}

proc unit_place {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y
}

# Chains are vertical stripes with equal flop counts, filled from west to
# east. Each runs north through the west half of its stripe and back south
# through the east half, so it starts and ends near the scan pins.
proc split_chains {units count} {
    set placed {}
    set total 0
    foreach unit $units {
        lassign [unit_place $unit] x y
        lappend placed [list $x $y $unit]
        incr total [llength $unit]
    }
    set placed [lsort -integer -index 0 $placed]
    set chains {}
    set stripe {}
    set filled 0
    set chain 0
    foreach item $placed {
        lappend stripe $item
        incr filled [llength [lindex $item 2]]
        if {$chain < $count - 1 && $filled >= ($chain + 1) * double($total) / $count} {
            lappend chains $stripe
            set stripe {}
            incr chain
        }
    }
    lappend chains $stripe

    set ordered {}
    foreach stripe $chains {
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set flops {}
        foreach item [concat $west $east] {
            lappend flops {*}[lindex $item 2]
        }
        lappend ordered $flops
    }
    return $ordered
}

# Stitching
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The tie goes, and the last flop of the
# chain drives the port.
proc drive_output {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $old
            } else {
                # Synthesis may share the port's constant with other loads. The net
                # stays for them under a name of its own, since a netlist wire named
                # like the port would be read as a second driver of the port.
                $old rename "[string map {[ _ ] _} $name]constant"
            }
        }
    }
    $bterm connect $net
}

set report [open $pnr_dir/scan_chains.rpt w]
puts $report "chain domain length first last"
set first_chain 0
foreach domain {clk ring_clk} {
    if {![dict exists $domains $domain]} {
        error "scan_stitch: no scan flops on $domain"
    }
    set count [dict get $chains_per_domain $domain]
    set chains [split_chains [units_of [dict get $domains $domain]] $count]
    foreach flops $chains {
        set chain $first_chain
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        drive_output "scan_out\[$chain\]" $previous
        puts $report "$chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
        incr first_chain
    }
}
close $report
puts "scan_stitch: [expr {$first_chain}] chains, see $pnr_dir/scan_chains.rpt"

write_stage 7_scan_stitch
report_stage 7_scan_stitch 0.08 placement
