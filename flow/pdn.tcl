# Power grid: M1/M2 rails, M5/M6 straps, M7 under the mesh, M8/M9 mesh with the pins on M9

source [file dirname [info script]]/setup.tcl
read_stage 4_taps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The bumps of each rail stand 50 um apart, and M8 and M9 carry no signals, so
# both are a dense mesh of 1.8 um straps (the deck allows 2 um), every 10 um for
# each net. M9 has 0.4 ohm a square: with straps only under the
# bumps (M9 every 50 um, M8 every 25 um), the spread from a bump to the cells
# half a pitch away gave VSS a static drop of 3.4% at the south edge, against 3%.
# M7 straps every 10 um bring the mesh down to the M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10 -offset 10
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 10 -offset 5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 10 -offset 5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias apart as the deck's V6 and V8 spacing asks;
# pdngen's default arrays break it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins are M4 stripes across their width. The core's M5 and
# M6 straps run on over the macros, which block only M1 to M4, and this grid
# adds the vias down to the pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $tech(macros) -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# M7 clear of the macro pin columns
# Every macro's signal pins stand in one column along a vertical edge. The M7
# straps, and the via stacks that bring them down to M6, are kept 2 um away from
# each column, cut for the height of the pins where they would come closer,
# so that the pins keep the M5 to M7 tracks that they leave on. The cut is made
# by routing obstructions, which pdngen respects and which are removed again
# once the grid is built.
set pin_clearance 2.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$column eq ""} {
            set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $column x1 y1 x2 y2
            set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
    }
    if {$column eq ""} continue
    set reach [expr {round($pin_clearance * $units)}]
    lassign $column x1 y1 x2 y2
    lappend keepouts [odb::dbObstruction_create $block $m7 \
        [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
}
puts "pdn: [llength $keepouts] macro pin columns kept clear of M7 by $pin_clearance um"

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

write_stage 5_pdn
report_stage 5_pdn 0.08 none
