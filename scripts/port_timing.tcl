# Port timing of the block, measured flat or through its timing model

# Every figure counts from the block's clock pin. An input gets its setup and
# hold time, an output its latest and earliest clock-to-output delay, each for
# a rising and a falling data edge. The flat block and the model in the wrapper
# both print them this way, so scripts/check_views.py can compare them line by
# line.

proc point_arrival {path_end pin_name} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    return ""
}

proc touches_macro {path_end macro_insts} {
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $macro_insts [file dirname $name]]} { return 1 }
    }
    return 0
}

# Worst path end of a query, or "" where none is constrained
proc worst_end {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# prefix is "" for the flat block, whose ports are the objects, and the
# instance path with a slash for the model in a wrapper. input_key and
# output_key say how the paths are found: from and to on the flat block,
# to and through in the wrapper.
proc write_port_timing {file_name prefix input_key output_key inputs outputs {macro_insts {}}} {
    set out [open $file_name w]
    puts $out "port direction edge check clock figure_ps macro"

    foreach port $inputs {
        set name $prefix$port
        set object [expr {$prefix eq "" ? [get_ports $port] : [get_pins $name]}]
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set path_end [worst_end -${edge}_$input_key $object -path_delay $delay]
                if {$path_end eq ""} {
                    puts $out "$port input $edge $check - - -"
                    continue
                }
                set clock [get_full_name [get_property $path_end endpoint_clock]]
                set period [get_property [get_clocks $clock] period]
                set slack [get_property $path_end slack]
                set arrival [point_arrival $path_end $name]
                if {$check eq "setup"} {
                    set figure [expr {$period - $slack - $arrival}]
                } else {
                    set figure [expr {$arrival - $slack}]
                }
                puts $out [format "%s input %s %s %s %.2f %d" $port $edge $check $clock $figure \
                    [touches_macro $path_end $macro_insts]]
            }
        }
    }

    foreach port $outputs {
        set name $prefix$port
        set object [expr {$prefix eq "" ? [get_ports $port] : [get_pins $name]}]
        foreach edge {rise fall} {
            foreach {check delay} {late max early min} {
                set path_end [worst_end -${edge}_$output_key $object -path_delay $delay]
                if {$path_end eq ""} {
                    puts $out "$port output $edge $check - - -"
                    continue
                }
                set clock [get_full_name [get_property $path_end startpoint_clock]]
                puts $out [format "%s output %s %s %s %.2f %d" $port $edge $check $clock \
                    [point_arrival $path_end $name] [touches_macro $path_end $macro_insts]]
            }
        }
    }
    close $out
}
