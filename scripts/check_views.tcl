# Port timing of the hand-off model at one corner, in a wrapper with a flop on every port bit

source $::env(TECH_TCL)
source [file dirname [info script]]/port_timing.tcl
set handoff_dir $::env(HANDOFF_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)

foreach lib $tech(libs_$corner) {
    read_liberty $lib
}
read_liberty $model
read_verilog $views_dir/wrapper.v
link_design nqe_wrapper

# Clocks and derates of the hand-off SDC
# The clocks are propagated, because with ideal clocks the timer takes the
# model's clock tree delay for ideal network latency and leaves it out. The
# model's clock-to-output arcs carry no derate, so the chip's derate of the
# block's cells is applied to them here as in the chip.
set sdc [open $handoff_dir/nqe_func.sdc]
while {[gets $sdc line] >= 0} {
    if {[string match "create_clock *" $line] || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
    }
}
close $sdc
if {[llength [all_clocks]] != 2} { error "check: expected clk and ring_clk in $handoff_dir/nqe_func.sdc" }
set_propagated_clock [all_clocks]

set inputs {}
set outputs {}
foreach pin [get_pins u_nqe/*] {
    set port [file tail [get_full_name $pin]]
    if {$port in {clk ring_clk}} continue
    if {[get_property $pin direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
write_port_timing $views_dir/wrapper_$corner.ports u_nqe/ to through $inputs $outputs
puts "check: wrapper timing of $corner written to $views_dir/wrapper_$corner.ports ([llength $inputs] inputs, [llength $outputs] outputs)"
