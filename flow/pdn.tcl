# Power grid: M1/M2 rails, M5/M6 straps, M7 under the mesh, M8/M9 mesh with the pins on M9

source [file dirname [info script]]/setup.tcl
read_stage 4_taps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps of each net are 50 um apart, as are the bumps above them. M7
# straps every 10 um and M8 straps every 25 um bring the mesh down to the M6
# straps: with M7 only under the M9 straps and M8 every 50 um, sign-off read a
# static drop of 7.1% on VDD and 7.6% on VSS at the coalescing macros by the
# north edge, against 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10 -offset 10
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25 -offset 10
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 50 -offset 10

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

pdngen

write_stage 5_pdn
report_stage 5_pdn 0.08 none
