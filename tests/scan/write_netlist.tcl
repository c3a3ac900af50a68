# Netlist of a placed database, without its physical-only cells

source $::env(TECH_TCL)
read_db $::env(NETLIST_DB)

set physical_only [lsort -unique [concat $tech(tap_cell) $tech(endcap_cell) $tech(fillers)]]
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
