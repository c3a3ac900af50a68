# Extraction, estimator lengths and estimate of the routed block for the RC correlation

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
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $::env(ROUTED_DEF)

    # Timing view, with the default coupling threshold as in the flow
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $out_dir/extracted.spef

    # Wire capacitance view. Below the default 0.1 fF threshold a coupling is
    # grounded on one of its two nets only, which took 1.5% (median) and up to
    # 36% off a net's total on run 010, so the capacitance check keeps them all.
    extract_parasitics -ext_model_file $tech(rcx_rules) -coupling_threshold 0.001
    write_spef $out_dir/wire.spef
    exit
}

if {$step ni {lengths compare}} {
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

if {$step eq "lengths"} {
    # Lengths as the estimator prices them. With 1 fF/um and 1 kohm/um on one
    # layer and nothing elsewhere, a net's estimated capacitance is its length
    # on that layer and its resistance a thousand times its resistive length.
    # A via layer at 1 kohm gives a thousand times its via count.
    set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set cut_layers {V1 V2 V3 V4 V5 V6 V7 V8}
    proc clear_rc {} {
        global routing_layers cut_layers
        foreach layer $routing_layers {
            set_layer_rc -layer $layer -resistance 0 -capacitance 0
        }
        foreach cut $cut_layers {
            set_layer_rc -via $cut -resistance 0
        }
        set_wire_rc -signal -resistance 0 -capacitance 0
        set_wire_rc -clock -resistance 0 -capacitance 0
    }
    set lengths_dir $out_dir/lengths
    file mkdir $lengths_dir

    foreach layer $routing_layers {
        clear_rc
        set_layer_rc -layer $layer -resistance 1 -capacitance 1
        estimate_parasitics -global_routing -spef_file $lengths_dir/$layer.spef
    }
    foreach cut $cut_layers {
        clear_rc
        set_layer_rc -via $cut -resistance 1
        estimate_parasitics -global_routing -spef_file $lengths_dir/$cut.spef
    }

    # Steiner lengths of the placement estimate, for the set_wire_rc values
    clear_rc
    set_wire_rc -signal -resistance 1 -capacitance 1
    set_wire_rc -clock -resistance 1 -capacitance 1
    estimate_parasitics -placement -spef_file $lengths_dir/placement.spef
    exit
}

# Estimate with the RC values under test, from the routed layout's guides
# unless the placement estimate is asked for. The router's own settings are
# read as in the layout stages.
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}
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
