# Scan swap: every plain flop becomes its scan twin

source [file dirname [info script]]/setup.tcl
read_stage 2_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# Twins share D, CLK and QN, so the swap keeps the logic polarity. SI starts on
# the flop's own QN, which holds still while scan_en is low, until the chains
# are stitched after the first global placement.
set twins {}
foreach {plain scan} $tech(scan_twins) {
    foreach flavour {L SL} {
        dict set twins ${plain}_ASAP7_75t_$flavour ${scan}_ASAP7_75t_$flavour
    }
}

set swapped 0
set refused 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[string match DFF* $master_name]} {
            puts "scan_swap: no scan twin for [$inst getName] ($master_name)"
            incr refused
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block [$block makeNewNetName]]
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach pin {D CLK QN} {
        [$twin findITerm $pin] connect [dict get $nets $pin]
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $nets QN]
    $twin setDoNotTouch $dont_touch
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $refused without a twin"
if {$refused} {
    error "scan_swap: $refused flops have no scan twin"
}

write_stage 3_scan_swap
report_stage 3_scan_swap 0.08 none
