# Hand-off LEF and Liberty views read into a fresh session

source $::env(TECH_TCL)
set handoff_dir $::env(HANDOFF_DIR)

read_lef $tech(tech_lef)
read_lef $handoff_dir/nqe.lef
foreach corner {ss tt ff} {
    read_liberty $handoff_dir/nqe_$corner.lib
}

# Abstract as read
set master [[ord::get_db] findMaster nqe]
if {$master eq "NULL"} { error "load: no macro nqe in $handoff_dir/nqe.lef" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "load: lef size %.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
set signals 0
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "SIGNAL"} {
        incr signals
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    puts "load: lef supply [$mterm getName] $type [lsort -unique $layers] [llength $layers]"
}
puts "load: lef signal_pins $signals"
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
puts "load: lef obstructions $obstructions"

# Models as read
foreach corner {ss tt ff} {
    set cell [get_lib_cells nqe_$corner/nqe]
    set pins [get_lib_pins nqe_$corner/nqe/*]
    puts "load: lib $corner pins [llength $pins]"
}
