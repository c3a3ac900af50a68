# Hand-off views of the finished block

source $::env(TECH_TCL)
set pnr_dir $::env(PNR_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set views_dir $::env(VIEWS_DIR)
set role $::env(VIEW_ROLE)
file mkdir $handoff_dir $views_dir

# Parasitics
# OpenRCX reads the final DEF, as in sign-off. The ASAP7 rules hold one corner,
# so the SPEF of every corner is this one extraction.
if {$role eq "parasitics"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $pnr_dir/final.def
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $views_dir/nqe.spef
    foreach corner {ss tt ff} {
        file copy -force $views_dir/nqe.spef $handoff_dir/nqe_$corner.spef
    }
    file delete $views_dir/nqe.spef
    puts "views: SPEF of ss, tt and ff written to $handoff_dir"
    exit
}

# Layout views
if {$role eq "layout"} {
    read_db $pnr_dir/13_finish.odb
    write_abstract_lef $handoff_dir/nqe.lef
    write_verilog $handoff_dir/nqe.v
    write_verilog -include_pwr_gnd $handoff_dir/nqe_power.v
    puts "views: LEF and netlists written to $handoff_dir"
    exit
}

# The block at one corner
# Each corner's views come from a session of their own that loads only that
# corner's libraries. With several corners loaded, the fast view would get the
# slow corner's delays and hide hold misses at the top. The SDC is read after
# the SPEF, as in the flow, since the port budgets take their reference
# register from the parasitics present.
set corner $::env(VIEW_CORNER)
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
    read_liberty $lib
}
read_db $pnr_dir/13_finish.odb
read_spef $handoff_dir/nqe_$corner.spef
set ::clock_tree_built 1

proc copy_sdc {source_file target_file edit} {
    set source [open $source_file]
    set target [open $target_file w]
    while {[gets $source line] >= 0} {
        set line [apply [list line $edit] $line]
        if {$line ne ""} { puts $target $line }
    }
    close $source
    close $target
}

# Constraints of one mode, as the chip gets them
if {$role eq "constraints"} {
    set mode $::env(VIEW_MODE)
    read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $handoff_dir/nqe_$mode.sdc
    puts "views: SDC of $mode written to $handoff_dir"
    exit
}

# Timing model
# The model counts an input's driving cell into every arc, the clock's too,
# so it is written from a copy of the SDC without set_driving_cell.
if {$role eq "model"} {
    copy_sdc $::env(SDC_FILE) $views_dir/model_$corner.sdc {
        expr {[string match "set_driving_cell *" [string trim $line]] ? "" : $line}
    }
    read_sdc $views_dir/model_$corner.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name nqe_$corner $handoff_dir/nqe_$corner.lib
    report_checks -path_delay min_max -sort_by_slack -group_path_count 5 -digits 1 > $views_dir/nqe_$corner.paths.rpt
    puts [format "views: %s model written, setup %.1f ps, hold %.1f ps on the hand-off SPEF" \
        $corner [worst_slack -max] [worst_slack -min]]

    # Reference registers of the hand-off SDC against the mean arrival at this corner
    set sdc [open $handoff_dir/nqe_func.sdc]
    set references {}
    foreach {match clock name} [regexp -all -inline {get_clocks \{(\w+)\}\] -\w+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc]] {
        dict set references $clock $name
    }
    close $sdc
    dict for {clock name} $references {
        set pin [get_pins $name]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        puts [format "views: %s %s reference %s at %.1f ps, mean arrival %.1f ps" \
            $corner $clock $name $arrival [mean_clock_arrival $clock]]
    }
    exit
}

# Port timing of the flat block
# Budgets count from the clock port here, not from a register, so that no
# clock reconvergence credit enters an input's figure. Each input is driven by
# the flop that drives it in the wrapper of the read-back, and each output
# carries that flop's data pin, so that both see the same slews and loads.
if {$role eq "ports"} {
    source [file dirname [info script]]/../scripts/port_timing.tcl
    set flop $::env(VIEWS_FLOP)
    copy_sdc $::env(SDC_FILE) $views_dir/ports_$corner.sdc {
        if {[string match "set_driving_cell *" [string trim $line]]} { return "" }
        regsub {\[at_mean_arrival (\w+)\]} $line {[list -clock \1]}
    }
    read_sdc $views_dir/ports_$corner.sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni {clk ring_clk}} { lappend inputs $name }
    }
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set_driving_cell -lib_cell $flop -from_pin CLK -pin QN [get_ports $inputs]
    set_load [get_property [lindex [get_lib_pins */$flop/D] 0] capacitance] [all_outputs]

    set macro_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macro_insts [$inst getName] 1 }
    }
    write_port_timing $views_dir/nqe_$corner.ports "" from to $inputs $outputs $macro_insts
    puts "views: port timing of $corner written to $views_dir/nqe_$corner.ports"
    exit
}

error "views: unknown role $role"
