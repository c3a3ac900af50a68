# Tap and endcap cells

source [file dirname [info script]]/setup.tcl
read_stage 3_scan_swap

# Rows are cut 2 um clear of every macro. The kit's tap cell also ends every
# row piece, so the short rows in the pin channels between macros, which get
# no tap of their own, still have one at each end.
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(endcap_cell) \
    -halo_width_x 2 -halo_width_y 2

write_stage 4_taps
report_stage 4_taps 0.08 none
