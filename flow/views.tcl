# Hand-off views of the finished block at one corner

source $::env(TECH_TCL)
set pnr_dir $::env(PNR_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set role $::env(VIEW_ROLE)
file mkdir $handoff_dir

# Parasitics
# The SPEF comes from the open extractor, read from the final DEF, since that
# is the extractor that sign-off uses. The model is timed on that SPEF.
if {$role eq "parasitics"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $pnr_dir/final.def
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $handoff_dir/nqe_$corner.spef
    puts "views: parasitics of $corner written to $handoff_dir"
    exit
}

# One corner a session, so that no arc of the model mixes two corners
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
    read_liberty $lib
}
read_db $pnr_dir/13_finish.odb

# Constraints without the driving cell
# The model would count the port driver into every arc, so the views are timed
# from a copy of the SDC without set_driving_cell.
set ::clock_tree_built 1
set mode_sdcs [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
dict for {mode sdc} $mode_sdcs {
    set source [open $sdc]
    set copy [open $handoff_dir/views_$mode.sdc w]
    while {[gets $source line] >= 0} {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
    }
    close $source
    close $copy
}
read_sdc $handoff_dir/views_func.sdc
source $tech(rc)
set_propagated_clock [all_clocks]
read_spef $handoff_dir/nqe_$corner.spef

# Timing model
write_timing_model -library_name nqe_$corner $handoff_dir/nqe_$corner.lib
report_checks -path_delay min_max -sort_by_slack -group_path_count 5 -digits 1 > $handoff_dir/nqe_$corner.paths.rpt
puts [format "views: %s setup %.1f ps, hold %.1f ps on the hand-off SPEF" $corner [worst_slack -max] [worst_slack -min]]

# Views that do not depend on the corner, written once with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef $handoff_dir/nqe.lef
    write_verilog $handoff_dir/nqe.v
    write_verilog -include_pwr_gnd $handoff_dir/nqe_power.v
    read_sdc [dict get $mode_sdcs func]
    write_sdc -map_hpins $handoff_dir/nqe_func.sdc
    read_sdc -mode shift [dict get $mode_sdcs shift]
    write_sdc -mode shift -map_hpins $handoff_dir/nqe_shift.sdc
}
puts "views: $corner written to $handoff_dir"
