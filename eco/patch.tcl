# Release 1.1 on the routed 1.0 database: the added cone, the rewired loads and the removed logic

source [file dirname [info script]]/../flow/setup.tcl

set eco_dir $::env(ECO_DIR)
set prefix eco11_

# 1.0 layout with its extraction, both modes at the slow and the fast corner
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
read_routed_stage 13_finish $pnr_dir/13_finish.spef
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set block [ord::get_db_block]

proc fail {message} {
    puts "eco: ERROR $message"
    exit 1
}

# Start state, to count what moved and which nets changed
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

set start_shapes [net_shapes]
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers of the 1.0 synthesis: RTL name, instance, pin and polarity
set registers {}
set record [open $::env(REGISTER_RECORD)]
while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] source fate instance pin polarity
    if {$fate eq "kept"} {
        dict set registers $source [list $instance $pin $polarity]
    }
}
close $record

proc register_net {source} {
    global registers block
    if {![dict exists $registers $source]} { fail "no register $source in the 1.0 record" }
    lassign [dict get $registers $source] name pin polarity
    if {$polarity ne "inverted"} { fail "$source is not held inverted ($polarity), the cone takes QN" }
    # The database keeps the brackets of a name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { fail "register $name is not in the database" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "$name/$pin drives no net" }
    return $net
}

# Cells and queries
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    return $outputs
}

# Loads of a net past any buffers: leaf input pins, ports, and the buffers passed
# Timing repair rebuffers with inverter pairs too, so a scan chain is followed
# through inverters as well.
proc leaf_loads {net {through {^(BUF|HB)}}} {
    set leaves {}
    set ports [$net getBTerms]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $through [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [leaf_loads [[lindex [output_iterms $inst] 0] getNet] $through] more_leaves more_ports more_buffers
            lappend leaves {*}$more_leaves
            lappend ports {*}$more_ports
            lappend buffers {*}$more_buffers
        } else {
            lappend leaves $iterm
        }
    }
    return [list $leaves $ports $buffers]
}

# Registers in the fan-out of a pin, through logic alone
proc fanout_registers {iterm} {
    set seen {}
    set registers {}
    set queue [list [$iterm getInst]]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [output_iterms $inst] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set name [$next getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                    lappend registers $name
                } else {
                    lappend queue $next
                }
            }
        }
        if {[dict size $seen] > 20000} { fail "fan-out of [[$iterm getInst] getName] does not end" }
    }
    return $registers
}

# Removed register and the net that it fed to every CQ
set removed_register [register_net u_axi_write/writes_outstanding]
set outstanding_flop [lindex [dict get $registers u_axi_write/writes_outstanding] 0]
set outstanding_inst [$block findInst [string map {[ \\[ ] \\]} $outstanding_flop]]
lassign [leaf_loads $removed_register] leaves ports outstanding_buffers
set chain_next {}
set gate {}
foreach leaf $leaves {
    if {[[$leaf getMTerm] getName] eq "SI"} {
        lappend chain_next $leaf
    } else {
        lappend gate $leaf
    }
}
if {[llength $gate] != 1} { fail "writes_outstanding feeds [llength $gate] gates, expected one" }
if {[llength $ports] + [llength $chain_next] != 1} { fail "writes_outstanding continues [llength $chain_next] scan chains and [llength $ports] ports, expected one" }
set idle_gate [[lindex $gate 0] getInst]
if {![regexp {^AND[234]x} [[$idle_gate getMaster] getName]]} { fail "[$idle_gate getName] is [[$idle_gate getMaster] getName], expected an AND" }

# Its other inputs must come from the flush queue's count and valid bit alone,
# so that the gate gives "no write outstanding and no flush in flight" as in the RTL
proc fanin_registers {net} {
    set seen {}
    set registers {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend registers $name
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
        if {[dict size $seen] > 2000} { fail "fan-in of [$net getName] does not end" }
    }
    return $registers
}
foreach iterm [$idle_gate getITerms] {
    if {![$iterm isInputSignal] || $iterm eq [lindex $gate 0]} continue
    foreach register [fanin_registers [$iterm getNet]] {
        if {![regexp {^u_queue_pointers\.(flush_count\\\[\d\\\]|cq_flush_valid)\$} $register]} {
            fail "[$idle_gate getName]/[[$iterm getMTerm] getName] depends on $register"
        }
    }
}
set idle_net [[lindex [output_iterms $idle_gate] 0] getNet]
puts "eco: 1.0 idle net [$idle_net getName], driven by [$idle_gate getName] ([[$idle_gate getMaster] getName]) from [$outstanding_inst getName]"

# Loads of the idle net, sorted by the registers that they reach
lassign [leaf_loads $idle_net] idle_leaves idle_ports idle_buffers
if {[llength $idle_ports]} { fail "the idle net reaches a port" }
set status_leaves {}
set config_leaves {}
foreach leaf $idle_leaves {
    set reached [fanout_registers $leaf]
    set status [llength [lsearch -all -glob $reached {u_registers.status_word*}]]
    if {$status == 0} {
        lappend config_leaves $leaf
    } elseif {$status == [llength $reached]} {
        lappend status_leaves $leaf
    } else {
        fail "[[$leaf getInst] getName] reaches status and other registers"
    }
}
puts "eco: idle net loads, [llength $config_leaves] on the configuration side and [llength $status_leaves] on the status side"
if {![llength $config_leaves] || ![llength $status_leaves]} { fail "a side of the idle net has no load" }

# Cone netlist
set cone_text [read [open $::env(CONE_NETLIST)]]
set cone_cells {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $cone_text] {
    if {$master in {module input output wire assign}} continue
    set connections {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend cone_cells [list $master [string trimleft $name \\] $connections]
}
if {[regexp {\massign\M} $cone_text]} { fail "the cone netlist has assign statements" }
puts "eco: cone of [llength $cone_cells] cells"

# Cone inputs and the registers behind them
proc bits {port width source_of} {
    set map {}
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set map "$port\[$bit\]" [register_net [apply [list bit $source_of] $bit]]
    }
    return $map
}
set cone_nets {}
foreach {port width source_of} {
    config_queue_n          7   {u_registers/config_queue\[$bit\]}
    request_queue_n         7   {u_registers/request_queue\[$bit\]}
    post_result_action_n    2   {u_queue_pointers/post_result_action\[$bit\]}
    stage5_cq_n             7   {u_post/stage5_cq\[$bit\]}
    queue_cq_n              56  {u_axi_write/queue\[[expr {$bit / 7}]\]\[[expr {207 + $bit % 7}]\]}
    queue_read_pointer_n    3   {u_axi_write/queue_read_pointer\[$bit\]}
    queue_count_n           4   {u_axi_write/queue_count\[$bit\]}
    response_cq_n           112 {u_axi_write/responses\[[expr {$bit / 7}]\]\[[expr {10 + $bit % 7}]\]}
    response_read_pointer_n 4   {u_axi_write/response_read_pointer\[$bit\]}
    response_count_n        5   {u_axi_write/response_count\[$bit\]}
    flush_queue_n           28  {u_queue_pointers/flush_queue\[$bit\]}
    flush_count_n           3   {u_queue_pointers/flush_count\[$bit\]}
    cq_flush_cq_n           7   {u_queue_pointers/cq_flush_cq\[$bit\]}
} {
    set cone_nets [dict merge $cone_nets [bits $port $width [list subst $source_of]]]
}
dict set cone_nets stage5_valid_n [register_net u_post/stage5_valid]
dict set cone_nets cq_flush_valid_n [register_net u_queue_pointers/cq_flush_valid]

# Last register of the chain that holds the removed one, and its predecessor
proc chain_successors {inst} {
    set net [[$inst findITerm QN] getNet]
    lassign [leaf_loads $net {^(BUF|HB|INV)}] leaves ports buffers
    return [lmap leaf $leaves {expr {[[$leaf getMTerm] getName] eq "SI" ? [$leaf getInst] : [continue]}}]
}
set chain_last $outstanding_inst
while {[llength [set next [chain_successors $chain_last]]]} {
    if {[llength $next] != 1} { fail "the chain forks after [$chain_last getName]" }
    set chain_last [lindex $next 0]
}
set chain_previous [[[$outstanding_inst findITerm SI] getNet] getITerms]
set chain_previous [lmap iterm $chain_previous {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
set chain_previous [expr {[llength $chain_previous] ? [[lindex $chain_previous 0] getName] : {}}]
set chain_last_name [$chain_last getName]
set outstanding_name [$outstanding_inst getName]
set chain_next_name [expr {[llength $chain_next] ? [[[lindex $chain_next 0] getInst] getName] : {}}]
puts "eco: [$outstanding_inst getName] sits in the chain that ends at $chain_last_name"

# Changes
global_route -start_incremental

# Cone cells and nets
set added {}
set cone_outputs {}
foreach cell $cone_cells {
    lassign $cell master_name name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $prefix[string trim $name _]]
    lappend added $inst
    foreach {pin net_name} $connections {
        if {[dict exists $cone_nets $net_name]} {
            set net [dict get $cone_nets $net_name]
        } else {
            if {![regexp {^[\w]+$} $net_name]} { fail "cone net $net_name has no register" }
            set net [$block findNet $prefix[string trim $net_name _]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $prefix[string trim $net_name _]]
            }
        }
        [$inst findITerm $pin] connect $net
    }
}
foreach output {config_idle status_idle} {
    set net [$block findNet $prefix$output]
    if {$net eq "NULL"} { fail "the cone drives no $output" }
    dict set cone_outputs $output $net
}

# Each register output that feeds many cone cells gets a buffer of its own, so
# that the register keeps its 1.0 load and the wire to the cone is driven
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set buffered 0
foreach net [lsort -unique [dict values $cone_nets]] {
    set cone_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $prefix* [[$iterm getInst] getName]]} { lappend cone_pins $iterm }
    }
    if {[llength $cone_pins] < 4} continue
    set name ${prefix}fanout_$buffered
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set fanout [odb::dbNet_create $block ${name}_net]
    foreach iterm $cone_pins {
        $iterm disconnect
        $iterm connect $fanout
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fanout
    lappend added $buffer
    incr buffered
}
puts "eco: $buffered buffers between the registers and the cone"
puts "eco: added [llength $added] cells: [join [lmap inst $added {$inst getName}] { }]"

# Loads of the 1.0 idle net move to the cone
foreach {side leaves} [list config_idle $config_leaves status_idle $status_leaves] {
    foreach leaf $leaves {
        set old [$leaf getNet]
        $leaf disconnect
        $leaf connect [dict get $cone_outputs $side]
        puts "eco: reconnected [[$leaf getInst] getName]/[[$leaf getMTerm] getName] from [$old getName] to $prefix$side"
    }
}

# The scan chain closes over the removed register
set chain_in [[$outstanding_inst findITerm SI] getNet]
foreach leaf $chain_next {
    set old [$leaf getNet]
    $leaf disconnect
    $leaf connect $chain_in
    puts "eco: reconnected [[$leaf getInst] getName]/SI from [$old getName] to [$chain_in getName]"
}

# Removed cells, then every gate whose outputs no longer reach a load
set removed {}
set check_nets {}
proc remove_inst {inst} {
    global removed check_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend check_nets $net }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
foreach inst [concat [list $idle_gate $outstanding_inst] $idle_buffers $outstanding_buffers] {
    remove_inst $inst
}
while {[llength $check_nets]} {
    set net [lindex $check_nets 0]
    set check_nets [lrange $check_nets 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach driver $drivers {
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            fail "[$driver getName] drives only the removed logic"
        }
        remove_inst $driver
    }
    odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells: [join $removed { }]"

# Placement of the cone beside the pins it joins
# Each added cell goes to the mean place of its neighbours, each net weighted by
# one over its other pins, so that the CQ numbers broadcast to every comparator
# pull little and a comparator sits by the entry it reads. Fixed cells count from
# the first round, added ones once they have a place.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set added_names [lmap inst $added {$inst getName}]
foreach inst $added {
    dict set placed [$inst getName] 0
}
foreach round {1 2 3 4 5 6} {
    set places {}
    foreach inst $added {
        set x 0.0
        set y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set others [expr {[llength [$net getITerms]] - 1}]
            if {$others < 1} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $placed $name] && ![dict get $placed $name]} continue
                lassign [inst_centre $neighbour] nx ny
                set x [expr {$x + double($nx) / $others}]
                set y [expr {$y + double($ny) / $others}]
                set weight [expr {$weight + 1.0 / $others}]
            }
        }
        if {$weight > 0} {
            dict set places [$inst getName] [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
        }
    }
    foreach inst $added {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        $inst setLocation {*}[dict get $places $name]
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { fail "[$inst getName] has no placed neighbour" }
}

# Density limit
# Left at the mean of their pins, the cone's cells pile into the write unit's
# register rows, which were already the fullest and most wired part of the die,
# and the router then reroutes the wires around them. With a limit, each bin of
# the grid below takes added cells only up to a share of its row area and a
# count of pins per square micron; a cell that finds its bin full goes to the
# nearest bin with room. A limit of 0 keeps the cells where their pins put them.
set units [$block getDbUnitsPerMicron]
set area_limit $::env(ECO_AREA_LIMIT)
set pin_limit $::env(ECO_PIN_LIMIT)
set spread_slack $::env(ECO_SPREAD_SLACK)
set bin [expr {round(5.4 * $units)}]
proc bin_of {x y} {
    global bin
    return "[expr {$x / $bin}] [expr {$y / $bin}]"
}
proc signal_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}
proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set row_area {}
set used_area {}
set used_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $placed [$inst getName]]} continue
    set key [bin_of {*}[inst_centre $inst]]
    set area [inst_area $inst]
    dict set row_area $key [expr {([dict exists $row_area $key] ? [dict get $row_area $key] : 0.0) + $area}]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set used_area $key [expr {([dict exists $used_area $key] ? [dict get $used_area $key] : 0.0) + $area}]
    dict incr used_pins $key [signal_pins $inst]
}

# The cells on the slowest paths choose their bins first, so the spread
# lengthens only wires that have slack to spare
proc output_slack {inst} {
    set slack 1e9
    foreach iterm [output_iterms $inst] {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

set rings 0
if {$area_limit > 0} {
    estimate_parasitics -placement
    set order [lsort -real -index 1 [lmap inst $added {list $inst [output_slack $inst]}]]
    puts "eco: cone cells by slack at placement, [format %.1f [lindex $order 0 1]] ps first"
    set exempt 0
    foreach entry $order {
        lassign $entry inst slack
        lassign [inst_centre $inst] x y
        lassign [bin_of $x $y] column row
        set area [inst_area $inst]
        set pins [signal_pins $inst]

        # Cells on paths without slack to spare stay where their pins put them
        if {$slack < $spread_slack} {
            set key "$column $row"
            dict set used_area $key [expr {([dict exists $used_area $key] ? [dict get $used_area $key] : 0.0) + $area}]
            dict incr used_pins $key $pins
            incr exempt
            continue
        }
        set found {}
        for {set ring 0} {$ring < 40 && ![llength $found]} {incr ring} {
            set best {}
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} continue
                    set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {![dict exists $row_area $key]} continue
                    set capacity [dict get $row_area $key]
                    set area_used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0.0}]
                    set pins_used [expr {[dict exists $used_pins $key] ? [dict get $used_pins $key] : 0}]
                    if {$area_used + $area > $area_limit * $capacity} continue
                    if {($pins_used + $pins) * $units * $units > $pin_limit * $capacity} continue
                    set distance [expr {hypot($dx, $dy)}]
                    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $key] }
                }
            }
            if {[llength $best]} { set found [lindex $best 1] }
        }
        if {![llength $found]} { fail "no bin within 40 of [$inst getName] has room" }
        set rings [expr {max($rings, $ring - 1)}]
        dict set used_area $found [expr {([dict exists $used_area $found] ? [dict get $used_area $found] : 0.0) + $area}]
        dict incr used_pins $found $pins
        lassign $found column_found row_found
        if {$found ne "$column $row"} {
            set x [expr {min(max($x, $column_found * $bin + $bin / 10), ($column_found + 1) * $bin - $bin / 10)}]
            set y [expr {min(max($y, $row_found * $bin + $bin / 10), ($row_found + 1) * $bin - $bin / 10)}]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        }
    }
    puts "eco: $exempt cells with less than $spread_slack ps of slack at placement kept in place"
    puts "eco: cone placed under a limit of [expr {round($area_limit * 100)}]% of the row area and $pin_limit pins per um2 in bins of [expr {double($bin) / $units}] um, up to $rings bins from its pins"
}

# Fillers make room where the cone goes; the rest stay
set reach [expr {3 * $units}]
set filler_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [inst_centre $inst] fx fy
    foreach added_inst $added {
        lassign [inst_centre $added_inst] ax ay
        if {abs($fx - $ax) < $reach && abs($fy - $ay) < $reach} {
            odb::dbInst_destroy $inst
            incr filler_removed
            break
        }
    }
}
puts "eco: $filler_removed filler cells removed around the cone"

# Legalization moves only the added cells
proc legalize {} {
    global block added_names
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $added_names} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_shapes]
set rerouted {}
dict for {name pins} $after {
    if {[dict exists $start_shapes $name] && [dict get $start_shapes $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets to route: [join $rerouted { }]"

# Figures
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set report [open $eco_dir/e1_patch.rpt w]
puts $report "cells_added [expr {[llength $added_names]}]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "fillers_removed $filler_removed"
puts $report "nets_rerouted [llength $rerouted]"
close $report
puts "eco: [llength $added_names] cells added, [llength $removed] removed, $resized resized, $moved moved, [llength $rerouted] nets to route"

# Scan chains without the removed register
set chains [open $pnr_dir/scan_chains.rpt]
set out [open $eco_dir/scan_chains.rpt w]
set shortened 0
while {[gets $chains line] >= 0} {
    # Split by hand, since a Tcl list would read the escaped brackets of the names
    lassign [regexp -all -inline {\S+} $line] chain domain length first last
    if {$last eq $chain_last_name} {
        if {$chain_last_name eq $outstanding_name} { set last $chain_previous }
        if {$first eq $outstanding_name} { set first $chain_next_name }
        set line "$chain $domain [expr {$length - 1}] $first $last"
        incr shortened
    }
    puts $out $line
}
close $chains
close $out
if {$shortened != 1} { fail "$shortened chains end at $chain_last_name, expected one" }

write_db $eco_dir/e1_patch.odb
