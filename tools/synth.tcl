# gatesyn script for nqe at the slow corner
# Words: tech.tcl, SDC, output folder, thread count, margin (share of the period), RTL files

lassign $argv tech_file sdc_file out_dir threads margin
set rtl_files [lrange $argv 5 end]
source $tech_file
file mkdir $out_dir
set_thread_count $threads

# Libraries
# Standard cells come first because the first library sets the time unit (ps).
read_liberty -dont_use $tech(synth_dont_use) {*}$tech(libs_ss)
read_liberty {*}$tech(macro_libs)
read_lef $tech(tech_lef) {*}$tech(cell_lefs) {*}$tech(macro_lefs)
flow_source $tech(rc)

# Constants come from the set-up's tie cells
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Registers
# Registers stay as written, with their own polarity, so that the RTL check and
# the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Arrays in the RTL are flops by design (the 512-entry free list holds 4,608
# bits), so the limit on arrays built from registers is raised.
set_memory_limit 65536

# Units stay apart in name only
set_keep_hierarchy -all -across

# Design
read_rtl -top nqe {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis margin
# The stage margin is added to each clock's setup uncertainty, so a slack of 0
# here means the margin is met.
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {25 + $margin * $period}] $clock
}

# Port budgets count from the mean clock arrival at the registers once the tree is
# built (the SDC's at_mean_arrival), so the tree's delay cancels at the ports as it
# does between registers. Without a latency in the constraints gatesyn's estimate
# counts the whole tree against each output: at 1.25 GHz that left a bare flop
# driving cmd_data[1] 5.8 ps short of the synthesis margin, where the layout after
# the tree had +72.8 ps beyond its margin on those paths. With a latency given it
# counts the tree only behind clock gates. 150 ps is the estimate's own tree.
set_clock_latency 150 [get_clocks clk]
synthesize -stages $out_dir/stages

# Netlist
write_netlist -flat -paths $out_dir/nqe.v
write_register_record -flat $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/design_rules.rpt

set std_cells 0
set slvt_cells 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr std_cells
    if {[string match *$tech(slvt_suffix) [get_property $cell ref_name]]} { incr slvt_cells }
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [open $out_dir/synth.rpt w]
puts $summary "stage synth"
puts $summary "margin_ps [format %.1f [expr {$margin * [get_property [get_clocks clk] period]}]]"
# gatesyn's own estimate of the layout (FLOW-040 in the log) is the stage's
# result. These slacks are before any buffering, with wires by fan-out alone.
puts $summary "wns_unbuffered_against_margin_ps [format %.1f $wns]"
puts $summary "tns_unbuffered_against_margin_ps [format %.1f $tns]"
puts $summary "cells $std_cells"
puts $summary "slvt_cells $slvt_cells"
puts $summary "slvt_share [format %.3f [expr {double($slvt_cells) / $std_cells}]]"
close $summary
