# Floorplan: outline, rows, tracks and macros

source [file dirname [info script]]/setup.tcl

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design nqe
read_sdc $sdc_file
source $tech(rc)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Area after the clock tree
# Scan twins, the hold buffers of the macro inputs and the shift paths, the
# clock tree and timing repair add to the synthesized cells. A trial layout of
# the 2.0 netlist measured 12,271 um2 synthesized and 15,519 um2 after the tree
# (before fill), a growth of 1.265, the clock gates having taken more from
# synthesis than from the tree (1.0: 1.227). The cells are scaled by 1.27 and
# the core is sized for 62% of cells and macros after the tree, 1.6 to 1 with
# the long side east-west.
set growth_after_tree 1.27
set target_utilization 0.62
set aspect 1.6
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_area [expr {$growth_after_tree * $cell_area}]
set core_need [expr {($placed_area + $macro_area) / $target_utilization}]

# Outline
set site [[$db findMaster DFFHQNx1_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set edge_gap 20.0
set channel 10.0

# The tag table's channels each take two columns of about 270 pins, and global
# routing overflowed on M6 at their pin columns with 10 um (run 013).
set tag_channel 12.0

# The fetch buffer column stands at the usual west gap. At 40 um, with a wider
# band for the west port registers (design review, row 55), the write unit
# straddled the column and its queue read to the W registers missed by 11.6 ps
# at global route (run 023c).
set fetch_west_gap $edge_gap

# Room between the fetch buffer's pins and the coalescing state
set fetch_front 30.0
set margin [expr {8 * $row_height}]

# A macro's y snaps to 8 rows (2.16 um, also 45 M4 tracks), so that its M4 pins
# lie on the M4 tracks; off-track pins leave the router no access point.
set macro_pitch_y [expr {8 * $row_height}]

# Macro sizes rounded up to the site and row grid
proc macro_size {name} {
    global db units site_width row_height
    set master [$db findMaster $name]
    set width [expr {ceil(double([$master getWidth]) / $units / $site_width - 1e-6) * $site_width}]
    set height [expr {ceil(double([$master getHeight]) / $units / $row_height - 1e-6) * $row_height}]
    list $width $height
}
lassign [macro_size fakeram7_64x256] fetch_width fetch_height
lassign [macro_size fakeram_256x128] tag_width tag_height
lassign [macro_size fakeregfile_128x64] context_width context_height
lassign [macro_size fakeram7_128x64] queue_width queue_height
lassign [macro_size fakeregfile_64x64] coalescing_width coalescing_height
set fetch_step [expr {ceil($fetch_height / $macro_pitch_y - 1e-6) * $macro_pitch_y}]

# The arrangement sets a least core. Across: the west band, the fetch buffer
# column, 30 um of logic, the tag-table row with its three channels, the east
# gap and up to 8.1 um for the grid phase of the east macros (below). Up: the fetch buffer column, four macros on the 8-row grid, and in
# the east the tag table, two channels, the tag context and staging.
set least_width [expr {$fetch_west_gap + $fetch_width + 30.0 + 8 * $tag_width + 3 * $tag_channel + $edge_gap + 8.1 - 2 * $margin}]
set least_height [expr {max(3 * $fetch_step + $fetch_height,
    $tag_height + 2 * $channel + $context_height + $coalescing_height)}]

# The core follows the area at 1.6 to 1. An arrangement that does not fit it
# stops the flow: widening the core would leave the specification's outline.
set core_width [expr {ceil(sqrt($aspect * $core_need) / $site_width) * $site_width}]
set core_height [expr {2 * ceil($core_need / $core_width / $row_height / 2) * $row_height}]
puts [format "floorplan: least core %.3f x %.3f um for the macros" $least_width $least_height]
if {$core_width < $least_width || $core_height < $least_height} {
    error [format "floorplan: the macros need a core of %.3f x %.3f um, more than the %.3f x %.3f um of 1.6 to 1 at %.0f%%" \
        $least_width $least_height $core_width $core_height [expr {100 * $target_utilization}]]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, after the tree %.0f um2, macros %.0f um2, %.1f%% expected after the tree" \
    $cell_area $placed_area $macro_area [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um (%.3f to 1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech(tracks)

# Macros
# Each macro has its pins on its west edge in R0 and on its east edge in MY.
# Macros stand in back-to-back pairs, so that each channel between pairs holds
# the pins of both neighbours.
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $units}]
set core_bottom [expr {double([$core_box yMin]) / $units}]
set core_top [expr {double([$core_box yMax]) / $units}]

# Staging and coalescing state share one macro type, so macros are also told
# apart by their wrapper instance in the path.
proc macros_of {master_name count {path *}} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: found [llength $found] macros of $master_name on $path, expected $count"
    }
    lsort -dictionary $found
}

# Back-to-back partners keep 0.11 um apart: closer than the wide-metal spacing of
# the macros' M4 blockages (0.072 um plus their edge), but not abutted, breaks it.
set abut_gap 0.11

# A macro's pins are 24 nm squares at its edge, 24 nm from its own M4 supply
# stripes. Where an M5 track crosses a pin, the router takes the via down to it
# as an access point, and its M4 landing then breaks the spacing to the supply
# stripe: the tag context's bank 2 was left with about 300 markers along its pin
# column in the first tries of run 012, wherever the straps stood. A macro
# therefore moves east by whole sites, at most 0.43 um, until no M5 track
# crosses one of its signal pins, and the pins are reached along M4.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]

proc pins_clear_of_tracks {inst} {
    global m5_tracks
    set pin_left {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$pin_left eq ""} {
            set pin_left [$box xMin]
            set pin_right [$box xMax]
        } else {
            set pin_left [expr {min($pin_left, [$box xMin])}]
            set pin_right [expr {max($pin_right, [$box xMax])}]
        }
    }
    foreach track $m5_tracks {
        if {$track >= $pin_left && $track <= $pin_right} { return 0 }
    }
    return 1
}

# Places snap up to the site and row grid; the x where the macro stands is returned
proc put_macro {name x y orientation} {
    global core_left core_bottom core_top site_width macro_pitch_y block
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $macro_pitch_y - 1e-6) * $macro_pitch_y}]
    set inst [$block findInst $name]
    set height [expr {double([[$inst getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
    if {$y + $height > $core_top + 1e-6} {
        set y [expr {$y - $macro_pitch_y}]
    }
    for {set step 0} {$step < 8} {incr step} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        if {[pins_clear_of_tracks $inst]} {
            return $x
        }
        set x [expr {$x + $site_width}]
        $inst setPlacementStatus PLACED
    }
    error "floorplan: no place within 8 sites keeps the pins of $name off the M5 tracks"
}

# Fetch buffer: one column along the west edge, pins east toward the assembly
# and validation logic. The two banks of a slice stand together, so that the
# slice's write data and read multiplexer stay local.
set fetch [macros_of fakeram7_64x256 4]
set y $core_bottom
foreach index {0 2 1 3} {
    put_macro [lindex $fetch $index] $fetch_west_gap $y MY
    set y [expr {$y + $fetch_step}]
}

# East end of the macros
# The tag table, tag context and staging keep the phase that they had in
# release 2.0 against the grids that repeat every 10.8 um (sites, M5 tracks and
# the M5 straps), where they routed clean. At other phases the router left
# markers where the M4 landings of the tag context's bank 2 met the macro's own
# supply stripes (22 in run 021a, 6 in run 023a). The east end moves by less
# than 2.7 um east or 8.1 um west to reach it.
set grid_period 10.8
set east_end_2_0 302.65
set east_end [expr {$die_width - $edge_gap}]
set phase_shift [expr {fmod(fmod($east_end_2_0 - $east_end, $grid_period) + $grid_period, $grid_period)}]
if {$phase_shift > $grid_period / 4} { set phase_shift [expr {$phase_shift - $grid_period}] }
set east_end [expr {$east_end + $phase_shift}]
puts [format "floorplan: east end of the macros at %.3f um, %.3f um from the grid phase of 2.0" $east_end $phase_shift]

# Tag table: a row of four pairs along the south edge, ending at the east end
set tag_table [macros_of fakeram_256x128 8]
set tag_start [expr {$east_end - 8 * $tag_width - 3 * $tag_channel}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$tag_start + $pair * (2 * $tag_width + $tag_channel)}]
    set x [put_macro [lindex $tag_table [expr {2 * $pair}]] $x $core_bottom R0]
    put_macro [lindex $tag_table [expr {2 * $pair + 1}]] [expr {$x + $tag_width + $abut_gap}] $core_bottom MY
}

# Tag context and staging: two pairs above the east end of the tag table, staging on the eastern one
set context [macros_of fakeregfile_128x64 4]
set staging [macros_of fakeregfile_64x64 2 *staging*]
set east_pair [expr {$east_end - 2 * $context_width}]
set west_pair [expr {$east_pair - $channel - 2 * $context_width}]
# Two channels of height between the tag table and the tag context: the routes
# out of the tag table's pin channels turn here, and with one channel the tag
# context's pins above the mouth of a channel were left with 303 router markers.
set context_bottom [expr {$core_bottom + ceil(($tag_height + 2 * $channel) / $macro_pitch_y) * $macro_pitch_y}]
set x [put_macro [lindex $context 0] $west_pair $context_bottom R0]
put_macro [lindex $context 1] [expr {$x + $context_width + $abut_gap}] $context_bottom MY
set x [put_macro [lindex $context 2] $east_pair $context_bottom R0]
put_macro [lindex $context 3] [expr {$x + $context_width + $abut_gap}] $context_bottom MY
set staging_bottom [expr {$context_bottom + $context_height}]
set x [put_macro [lindex $staging 0] $east_pair $staging_bottom R0]
put_macro [lindex $staging 1] [expr {$x + $context_width + $abut_gap}] $staging_bottom MY

# Coalescing state and cold queue context: along the north edge, east of the
# logic in front of the fetch buffer. The coalescing state comes first, nearer
# the interrupt pins in the north-west: with the queue context first, the
# interrupt unit's writes into it were the worst paths after the tree (run 023b).
set queue [macros_of fakeram7_128x64 3]
set coalescing [macros_of fakeregfile_64x64 2 *coalescing*]
set queue_bottom [expr {$core_top - $queue_height}]
set coalescing_bottom [expr {$core_top - $coalescing_height}]
set x [expr {$fetch_west_gap + $fetch_width + $fetch_front}]
set x [put_macro [lindex $coalescing 0] $x $coalescing_bottom R0]
put_macro [lindex $coalescing 1] [expr {$x + $coalescing_width + $abut_gap}] $coalescing_bottom MY
set x [expr {$x + 2 * $coalescing_width + $channel}]
set x [put_macro [lindex $queue 0] $x $queue_bottom R0]
put_macro [lindex $queue 1] [expr {$x + $queue_width + $abut_gap}] $queue_bottom MY
set x [expr {$x + 2 * $queue_width + $channel}]
put_macro [lindex $queue 2] $x $queue_bottom R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

write_stage 1_floorplan
report_stage 1_floorplan 0.08 none
