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

# Open clock gate that a register clock pin hangs from, through buffers and
# inverters only, or an empty string. The database escapes the brackets in an
# instance name and the timer does not, so names are compared without the
# backslashes.
proc clock_gate {pin} {
    set key [get_full_name $pin]
    if {[dict exists $::gate_of $key]} { return [dict get $::gate_of $key] }
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[sta::pin_sim_logic_value $pin] ne "X"} { break }
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { break }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set name [string map {\\ ""} [get_full_name $cell]]
        if {[dict exists $::user_disabled $name]} { break }
        if {[dict exists $::open_gates $name]} {
            if {[get_property [lindex $drivers 0] lib_pin_name] eq "GCLK"} { set gate $name }
            break
        }
        set master [get_property $cell liberty_cell]
        if {$master eq "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} { break }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set pin [lindex $inputs 0]
    }
    dict set ::gate_of $key $gate
    return $gate
}
set gate_of {}

# Clock pins of a register or macro
proc clock_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
    return $pins
}

# Why an open endpoint is left unclocked by an open clock gate, or an empty
# string. Either its own register hangs from one, or every startpoint of its
# fan-in does while its own capture clock is present.
proc gated_endpoint {endpoint is_port} {
    if {!$is_port} {
        set clocks [clock_pins [get_cells -of_objects $endpoint]]
        set gates [lmap pin $clocks {clock_gate $pin}]
        if {$gates ne "" && "" ni $gates} { return [lindex $gates 0] }
        foreach pin $clocks {
            if {[get_property $pin clocks] eq "" || [sta::pin_sim_logic_value $pin] ne "X"} { return "" }
        }
    }
    # An output port whose budget counts from a register behind an open gate
    if {$is_port} {
        set found [reference_gate [get_full_name $endpoint]]
        if {$found ne ""} { return $found }
    }

    # Fan-in traced through disabled arcs but not through constants
    set starts [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs timing]
    if {$starts eq ""} { return "" }
    set gate ""
    foreach start $starts {
        if {[get_property $start is_port]} {
            set found [reference_gate [get_full_name $start]]
        } elseif {[get_property $start is_register_clock]} {
            set found [clock_gate $start]
        } else {
            return ""
        }
        if {$found eq ""} { return "" }
        if {$gate eq ""} { set gate "$found from [string map {\\ ""} [get_full_name $start]]" }
    }
    return $gate
}

# Open clock gate behind the reference register of a port's budget
# The budgets count from the register nearest the mean clock arrival, and when
# that register sits behind a gate the open timer has no clock for the port in
# the shift mode either.
proc reference_gate {port} {
    if {![dict exists $::port_reference $port]} { return "" }
    set pin [get_pins -quiet [dict get $::port_reference $port]]
    if {$pin eq ""} { return "" }
    set found [clock_gate $pin]
    return $found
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

    # Reference registers of the port budgets, as the SDC names them
    set port_reference {}
    set source [open $input]
    while {[gets $source line] >= 0} {
        if {[regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin port]} {
            dict set port_reference $port $pin
        }
    }
    close $source

    # Instances under set_disable_timing
    set listing [file rootname $report_file].disabled
    report_disabled_edges > $listing
    set source [open $listing]
    set user_disabled {}
    while {[gets $source line] >= 0} {
        if {[regexp {^(\S+) .*\mconstraint\M} $line -> name]} {
            dict set user_disabled $name 1
        }
    }
    close $source

    # Clock gates whose SE the mode holds at 1
    # OpenSTA passes no rising edge through such a gate, so nothing behind it is
    # timed. A gate counts as open only when its CLK is clocked and not constant
    # and no set_disable_timing touches it, so that a cut clock is still reported.
    set gates 0
    set open_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} { continue }
        incr gates
        set name [string map {\\ ""} [$inst getName]]
        set enable [sta::find_pin $name/SE]
        set clock [sta::find_pin $name/CLK]
        if {[sta::pin_sim_logic_value $enable] eq "1" && [sta::pin_sim_logic_value $clock] eq "X"
                && [get_property $clock clocks] ne "" && ![dict exists $user_disabled $name]} {
            dict set open_gates $name 1
        }
    }
    note "clock_gates $gates open [dict size $open_gates]"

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
            set is_port [expr {$endpoint eq ""}]
            if {$is_port} { set endpoint [get_ports $name] }
            set paths [find_timing_paths -to $endpoint -path_delay max]
            if {$paths ne ""} {
                set path [lindex $paths 0]
                note [format "unconstrained %s slack %.1f from %s" $name [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]]]
            } elseif {[set gated [gated_endpoint $endpoint $is_port]] ne ""} {
                note "gated $name $gated"
            } else {
                note "unconstrained $name open"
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
