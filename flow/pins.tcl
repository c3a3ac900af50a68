# Pins by interface and edge

source [file dirname [info script]]/setup.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    lsort -dictionary $names
}

# Each interface gets its own stretch of an edge, in bus order, so that a
# bus arrives as one block of pins next to the logic that takes it.
proc pin_stretch {edge from to patterns} {
    set names [port_names $patterns]
    set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] -group -order -pin_names $names
}

# West: read data in the south, beside the fetch buffer's first slice, then AR, doorbells, AW, W, B and interrupts
pin_stretch left [expr {0.02 * $die_height}] [expr {0.32 * $die_height}] {m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rready}
pin_stretch left [expr {0.33 * $die_height}] [expr {0.42 * $die_height}] {m_axi_ar*}
pin_stretch left [expr {0.43 * $die_height}] [expr {0.52 * $die_height}] {db_*}
pin_stretch left [expr {0.53 * $die_height}] [expr {0.62 * $die_height}] {m_axi_aw*}
pin_stretch left [expr {0.63 * $die_height}] [expr {0.93 * $die_height}] {m_axi_w*}
pin_stretch left [expr {0.94 * $die_height}] [expr {0.97 * $die_height}] {m_axi_b*}
pin_stretch left [expr {0.975 * $die_height}] [expr {0.995 * $die_height}] {irq_*}

# Macro edges that the stretches keep to
set fetch_east 0
set tag_west $die_width
set tag_top 0
set north_west_end 0
set context_west $die_width
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { set fetch_east [expr {max($fetch_east, double([$box xMax]) / $units)}] }
        fakeram7_128x64 - fakeregfile_64x64 {
            if {[string match *coalescing* [$inst getName]] || [string match *queue_context* [$inst getName]]} {
                set north_west_end [expr {max($north_west_end, double([$box xMax]) / $units)}]
            }
        }
        fakeregfile_128x64 { set context_west [expr {min($context_west, double([$box xMin]) / $units)}] }
        fakeram_256x128 {
            set tag_west [expr {min($tag_west, double([$box xMin]) / $units)}]
            set tag_top [expr {max($tag_top, double([$box yMax]) / $units)}]
        }
    }
}

# East: commands and completions above the tag table
# With the commands beside the tag table (run 012), their routes ran down the
# east gap and across the tag table on M6, the one horizontal layer over the
# macros, and global routing overflowed at the tag table's pin columns.
# The command stretch ends at 72% of the height or, on a low die, where its
# 514 pins fit on every second M4 track with a tenth to spare (a die 192 um
# high left 502 places for them).
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pin_pitch [expr {2.0 * ([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $units}]
set command_bottom [expr {$tag_top + 4}]
set command_top [expr {$command_bottom + 1.1 * [llength [port_names cmd_*]] * $pin_pitch}]
set command_top [expr {max($command_top, 0.72 * $die_height)}]
pin_stretch right $command_bottom $command_top {cmd_*}
pin_stretch right [expr {$command_top + 0.01 * $die_height}] [expr {0.95 * $die_height}] {cpl_*}

# North: the ring with its clock and reset, between the cold queue context and
# the tag context, so that its pins are not over a macro
set ring_middle [expr {($north_west_end + $context_west) / 2}]
pin_stretch top [expr {$north_west_end + 6}] [expr {$ring_middle - 1}] {ring_clk ring_rst_n ring_in_*}
pin_stretch top [expr {$ring_middle + 1}] [expr {$context_west - 6}] {ring_out_*}

# South: clock, reset and scan in the gap between the fetch buffer and the tag table
pin_stretch bottom [expr {$fetch_east + 2}] [expr {$tag_west - 2}] {clk rst_n scan_en scan_in* scan_out*}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_stage 2_pins
report_stage 2_pins 0.08 none
