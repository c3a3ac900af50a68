# Tap and endcap cells

source [file dirname [info script]]/setup.tcl
read_stage 3_scan_swap

# Rows are cut 4 um clear of the macros' sides and 2 um clear of their tops and
# bottoms. The 4 um leave the M4 pins at a macro's side free of cells, which the
# router needs to reach them (with 2 um, 427 markers were left at the tag
# context's pins). The kit's tap cell also ends every
# row piece, so the short rows in the pin channels between macros, which get
# no tap of their own, still have one at each end.
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(endcap_cell) \
    -halo_width_x 4 -halo_width_y 2

write_stage 4_taps
report_stage 4_taps 0.08 none
