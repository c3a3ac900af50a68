# Routing of an ECO with the wires of untouched nets held
# The router takes the wires of every net that keeps them as fixed, so it
# routes the ECO's nets around them instead of ripping them up. A held net is
# let go only where the router cannot close without it: its wires cover a pin
# that has no way in, or it is named in a marker that is left.

proc held_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} continue
        dict set held [$net getName] $net
    }
    return $held
}

proc hold_nets {held} {
    dict for {name net} $held {
        $net setWireType FIXED
    }
}

proc release_net {name reason} {
    global held_nets released
    if {![dict exists $held_nets $name]} { return 0 }
    [dict get $held_nets $name] setWireType ROUTED
    dict unset held_nets $name
    dict incr released $reason
    return 1
}

# Held nets with a wire or via on the given layers inside a box, in
# database units
proc nets_over {boxes {layers {M1 V1 M2}}} {
    global held_nets
    set block [ord::get_db_block]
    set found {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    dict for {name net} $held_nets {
        set wire [$net getWire]
        set bounds [$wire getBBox]
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bounds xMin] <= $x1 && [$bounds xMax] >= $x0 && [$bounds yMin] <= $y1 && [$bounds yMax] >= $y0} {
                set near 1
                break
            }
        }
        if {!$near} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || ($layers ne "all" && [$layer getName] ni $layers)} continue
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    lappend found $name
                    break
                }
            }
            if {[lindex $found end] eq $name} break
        }
    }
    return $found
}

proc inst_box {inst margin} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Nets named in the markers of a router report, and the markers' boxes
proc marker_nets {report} {
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

proc marker_boxes {report margin} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
                [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
        }
    }
    close $file
    return $boxes
}

proc count_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# Route with the held wires fixed, letting go of held nets round by round
# until no marker is left; every net is an ordinary routed net afterwards
proc route_holding {cells report rounds} {
    global held_nets released
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set held_nets [held_nets]
    set released {}
    puts "eco route: [dict size $held_nets] nets hold their wires"
    hold_nets $held_nets

    # Wires over the pins of the cells that the ECO placed
    set boxes [lmap inst $cells {inst_box $inst 0}]
    foreach name [nets_over $boxes] {
        release_net $name "over a placed cell"
    }
    puts "eco route: [dict size $released] let go before routing: $released"

    set markers -1
    for {set round 1} {$round <= $rounds} {incr round} {
        # The router names a pin without access only in its log, so the log is kept too
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            # A pin that fixed metal shuts in: its cell's neighbourhood lets go
            if {![regexp {No access point for (\S+)/(\S+) } $log -> inst_name pin]} { error $message }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error $message }
            set freed 0
            foreach name [nets_over [list [inst_box $inst [expr {$units / 2}]]]] {
                incr freed [release_net $name "over a pin without access"]
            }
            puts "eco route: round $round, no access to $inst_name/$pin, $freed nets let go"
            if {!$freed} { error $message }
            continue
        }
        set last $markers
        set markers [count_markers $report]
        puts "eco route: round $round, $markers markers left"
        if {$markers == 0} break
        set freed 0
        foreach name [marker_nets $report] {
            incr freed [release_net $name "in a marker"]
        }
        # Markers between nets that are free already: the held wires beside them let go
        if {!$freed} {
            foreach name [nets_over [marker_boxes $report [expr {$units / 2}]] all] {
                incr freed [release_net $name "beside a marker"]
            }
        }
        puts "eco route: round $round, $freed nets in or beside markers let go"

        # Without a net let go, another call only goes on from the same wires
        if {!$freed && $last >= 0 && $markers >= $last} break
    }

    dict for {name net} $held_nets {
        $net setWireType ROUTED
    }
    puts "eco route: nets let go: $released"
    return $markers
}
