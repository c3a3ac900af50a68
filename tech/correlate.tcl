# Extraction and estimate of the routed block for the RC correlation

source $::env(TECH_TCL)
set step $::env(CORRELATION_STEP)
set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

# Setup slack of every timed endpoint at the slow corner, in ps
proc write_endpoint_slacks {path} {
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    set handle [open $path w]
    puts $handle "period_ps [format %.1f [get_property [get_clocks clk] period]]"
    foreach endpoint $endpoints {
        set slack [get_property $endpoint slack_max]
        if {$slack eq "" || abs($slack) > 1e6} continue
        puts $handle "[get_full_name $endpoint] [format %.2f $slack]"
    }
    close $handle
}

if {$step eq "extract"} {
    # OpenRCX on the routed DEF, with the kit's rules
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $::env(ROUTED_DEF)
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $out_dir/extracted.spef
    exit
}

if {$step ne "compare"} {
    error "correlate.tcl: unknown step $step"
}

# Timing set-up as in the stages after the clock tree, functional mode only
foreach lib [concat $tech(libs_ss) $tech(macro_libs)] {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $tech(dont_use)
set_propagated_clock [all_clocks]

# Estimate with the RC values under test, from the routed layout's guides
# unless the placement estimate is asked for
source $::env(CORRELATION_RC)
set estimate global_routing
if {[info exists ::env(CORRELATION_ESTIMATE)] && $::env(CORRELATION_ESTIMATE) ne ""} {
    set estimate $::env(CORRELATION_ESTIMATE)
}
estimate_parasitics -$estimate -spef_file $out_dir/estimated.spef
write_endpoint_slacks $out_dir/estimated.slack
puts "correlation: estimated wns [format %.1f [worst_slack -max]] ps"

# Extracted wires
read_spef $out_dir/extracted.spef
write_endpoint_slacks $out_dir/extracted.slack
puts "correlation: extracted wns [format %.1f [worst_slack -max]] ps"
