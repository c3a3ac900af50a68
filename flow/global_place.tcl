# First global placement, which the scan stitch goes by

source [file dirname [info script]]/setup.tcl
read_stage 5_pdn

# The cells fill about 41% of the free rows here and about 50% after the tree
# and hold repair. A target density of 0.70 keeps each unit together and still
# leaves room for repair.
global_placement -density 0.70

write_stage 6_global_place
report_stage 6_global_place 0.08 placement
