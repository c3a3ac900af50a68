# Fill, supply connections and the final database and DEF

source [file dirname [info script]]/setup.tcl

# Scenes: both modes at the slow and the fast corner, on the extraction of the
# ECO round; fill adds no signal wire
foreach lib $tech(libs_ff) {
    read_liberty $lib
}
read_routed_stage 12_eco $pnr_dir/12_eco.spef

# Fill
# Plain filler cells only, since decap cells placed after routing can break the
# spacing to wires that the router has already drawn. Rows of SLVT cells take
# the SLVT fillers.
set fillers {}
foreach cell [lsearch -all -inline $tech(fillers) FILLER*] {
    lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
check_placement

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Router check on the filled layout
drt::check_drc -output_file $pnr_dir/13_finish.drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_stage 13_finish
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def

extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $pnr_dir/13_finish.spef
read_spef $pnr_dir/13_finish.spef
report_stage 13_finish 0 extracted

set violations 0
set drc [open $pnr_dir/13_finish.drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr violations }
}
close $drc
set report [open $pnr_dir/13_finish.rpt a]
puts $report "drc_violations $violations"
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $report "setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]"
    puts $report "setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $name]]"
    puts $report "hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]"
    puts $report "hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
close $report
puts "13_finish: $violations router violations after fill"
