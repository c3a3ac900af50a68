# Timing-driven placement, repair and legalization

source [file dirname [info script]]/setup.tcl
read_stage 7_scan_stitch

set period [get_property [get_clocks clk] period]
set margin [expr {0.08 * $period}]

# Port buffers
buffer_ports

# Placement
global_placement -timing_driven -incremental -density 0.70
estimate_parasitics -placement

# Repair, with the placement margin held in hand
# scan_en is held by case analysis, and the repair leaves such nets unbuffered.
# The case is lifted while the design is repaired, so scan_en gets its tree,
# and the constraints are read again after it. Its tree is built with 20% of
# slew in hand, since no later repair sees the net: at sign-off five SE pins were
# 21 ps over the 320 ps limit after the clock tree and hold buffers had moved cells.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
read_sdc $sdc_file
repair_timing -setup -setup_margin $margin

detailed_placement
improve_placement

# A second repair on the legal placement wins back what legalization took
# (65 to 77 ps of placed slack on the first full-size run).
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin
detailed_placement
check_placement

write_stage 8_place
write_def $pnr_dir/8_place.def
report_stage 8_place 0.08 placement
