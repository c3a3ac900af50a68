# Hand-off netlist with the SPEF of one corner or the SDC of one mode, in a fresh session

source $::env(TECH_TCL)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(READBACK_VIEW)
set corner $::env(READBACK_CORNER)
set input $::env(READBACK_INPUT)
set report_file $::env(READBACK_REPORT)
set report [open $report_file w]

proc note {line} {
    puts $::report $line
    flush $::report
}

# The log is cut into sections, so that the check can tell where a warning came from
proc section {name} {
    puts "readback: section $name"
}

# Libraries of the corner
section libraries
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
    read_liberty $lib
}

# Netlist
section netlist
read_verilog $handoff_dir/nqe.v
link_design nqe
set block [ord::get_db_block]
note "view $view $corner $input"
note "netlist $handoff_dir/nqe.v instances [llength [$block getInsts]] nets [llength [$block getNets]]"

# Masters without a Liberty cell, which the link warns about
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
    if {[get_lib_cells -quiet */$name] eq ""} {
        note "physical $name [[[ord::get_db] findMaster $name] getType] $count"
    }
}

# Net of a driver and its loads: input pins of cells and output ports
proc net_loads {net} {
    if {$net eq "NULL"} { return "net none" }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
    }
    return "net [$net getName] loads $loads"
}

# Parasitics
# Every driver that the SPEF leaves unannotated is written to the report with
# the load count of its net, from the tool's own list.
if {$view eq "spef"} {
    section spef
    read_spef $input
    section annotation
    set listing [file rootname $report_file].annotation
    report_parasitic_annotation -report_unannotated > $listing
    set source [open $listing]
    set kind none
    while {[gets $source line] >= 0} {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set kind unannotated
            note "drivers unannotated $count"
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set kind partial
            note "drivers partial $count"
        } elseif {$kind ne "none" && [regexp {^ (\S+)$} $line -> name]} {
            if {[string first / $name] < 0} {
                set bterm [$block findBTerm $name]
                note "$kind $name port [net_loads [$bterm getNet]]"
            } else {
                set slash [string last / $name]
                set inst [$block findInst [string range $name 0 $slash-1]]
                set iterm [$inst findITerm [string range $name $slash+1 end]]
                note "$kind $name [[$inst getMaster] getName] [net_loads [$iterm getNet]]"
            }
        } elseif {$line ne ""} {
            note "unparsed $line"
        }
    }
    close $source
    note "done"
    exit
}

# Constraints
# check_setup counts a register's data pin as unconstrained when no clocked
# arrival reaches it, even where set_max_delay bounds it, so each pin that it
# names goes to the report with the worst path the timer finds to it.
if {$view eq "sdc"} {
    section sdc
    if {[catch {read_sdc $input} message]} {
        note "sdc_error $message"
    }
    section check_setup
    note "clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]"
    set listing [file rootname $report_file].check_setup
    check_setup -verbose > $listing
    set source [open $listing]
    set kind none
    while {[gets $source line] >= 0} {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count text]} {
            set kind [expr {[string match "unconstrained endpoint*" $text] ? "unconstrained" : "finding"}]
            note "check $count $text"
        } elseif {$kind eq "unconstrained" && [regexp {^  (\S+)$} $line -> name]} {
            set endpoint [get_pins -quiet $name]
            if {$endpoint eq ""} { set endpoint [get_ports $name] }
            set paths [find_timing_paths -to $endpoint -path_delay max]
            if {$paths eq ""} {
                note "unconstrained $name open"
            } else {
                set path [lindex $paths 0]
                note [format "unconstrained %s slack %.1f from %s" $name [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]]]
            }
        } elseif {$kind eq "finding" && [regexp {^  (\S.*)$} $line -> name]} {
            note "finding $name"
        } elseif {$line ne ""} {
            note "unparsed $line"
        }
    }
    close $source
    note "done"
    exit
}

error "readback: unknown view $view"
