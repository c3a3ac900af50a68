# Clock trees at one corner and mode: sink latencies, skew and the slew at every tree pin

source $::env(TECH_TCL)
set database $::env(CLOCK_DB)
set sdc_file $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set out_file $::env(CLOCK_OUT)

if {![info exists tech(libs_$corner)]} {
    error "clock_report: no libraries for corner $corner"
}
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
    read_liberty $lib
}
read_db $database

# Clock-path slew limits
# The SDC's set_max_transition -clock_path values are recorded as it is read,
# so that the limit judged is the one the SDC gives and not a copy of it.
set slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        foreach clock [lindex $args end] {
            dict set slew_limits [get_name $clock] $value
        }
    }
    clock_report_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition ""
rename clock_report_set_max_transition set_max_transition
source $tech(rc)
set_propagated_clock [all_clocks]

switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef { read_spef $parasitics }
    default { error "clock_report: parasitics must be placement, global_routing or a SPEF file, not $parasitics" }
}

proc slew_of {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Tree walk
# Every cell with a clock on an output is part of the tree (buffers, inverters,
# gates and muxes). Any other clock input reached is a sink.
proc walk_tree {clock} {
    set tree {}
    set sinks {}
    set nets [get_nets -of_objects [get_property $clock sources]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set outputs {}
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { lappend outputs $output }
            }
            if {[llength $outputs]} {
                lappend tree $pin
                foreach output $outputs {
                    lappend tree $output
                    lappend nets [get_nets -of_objects $output]
                }
            } else {
                set kind register
                if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} { set kind macro }
                lappend sinks [list $pin $kind]
            }
        }
    }
    list $tree $sinks
}

set report [open $out_file w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [walk_tree $clock] tree sinks
    set limit none
    if {[dict exists $slew_limits $name]} { set limit [dict get $slew_limits $name] }
    puts $report "clock $name limit $limit"

    # Latency of the rising edge at each sink, late and early
    set late {}
    set early {}
    foreach sink $sinks {
        lassign $sink pin kind
        set arrival_late [get_property $pin arrival_max_rise]
        set arrival_early [get_property $pin arrival_min_rise]
        dict lappend late $kind $arrival_late
        dict lappend early $kind $arrival_early
        puts $report "sink [get_full_name $pin] $kind [format %.2f $arrival_early] [format %.2f $arrival_late] [format %.2f [slew_of $pin]]"
    }
    foreach pin $tree {
        puts $report "tree [get_full_name $pin] [get_property $pin direction] [format %.2f [slew_of $pin]]"
    }
    puts $report "end $name [llength $sinks] [llength $tree]"
}
close $report
puts "clock_report: $mode $corner written to $out_file"
