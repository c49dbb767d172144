# Delay from rst_reg_n to reg_ack

# The path from rst_reg_n through the reset synchronizer's set arc to reg_ack
# is cut in the constraints. Here it is timed on its own: the constraints are
# read without that one exception, and the delay must leave the requester the
# port's output budget within one clk_reg cycle.
set report $::env(RESET_ACK_REPORT)
file mkdir [file dirname $report]
file delete -force $report

foreach library $::env(RESET_ACK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(RESET_ACK_NETLIST)
link_design hll_slice
read_spef $::env(RESET_ACK_SPEF)

# Drop the exception, keep every other constraint
set channel [open $::env(RESET_ACK_SDC)]
set lines [split [read $channel] \n]
close $channel
set exception {^set_false_path -setup -from \[get_ports rst_reg_n\] -to \[get_ports reg_ack\]}
set kept [lsearch -all -inline -not -regexp $lines $exception]
if {[llength $kept] != [llength $lines] - 1} {
    puts "FAIL: the rst_reg_n to reg_ack exception was not found once in $::env(RESET_ACK_SDC)"
    exit 1
}
set timed_sdc [file rootname $report].sdc
set channel [open $timed_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
set sta_preset_clear_arcs_enabled 1
set run_dir [pwd]
cd $::env(RESET_ACK_ROOT)
source $timed_sdc
cd $run_dir
set_propagated_clock [all_clocks]
read_spef $::env(RESET_ACK_SPEF)

# Time the path and compare its arrival with the budget
set paths [find_timing_paths -path_delay max -from [get_ports rst_reg_n] -to [get_ports reg_ack]]
if {![llength $paths]} {
    puts "FAIL: no path from rst_reg_n to reg_ack"
    exit 1
}
set arrival [get_property [lindex $paths 0] arrival]
set period [get_property [get_clocks clk_reg] period]
set budget [expr {$period - $::env(RESET_ACK_OUTPUT_DELAY)}]
report_checks -path_delay max -from [get_ports rst_reg_n] -to [get_ports reg_ack] \
    -format full -fields {slew capacitance fanout} -digits 1 > $report
set verdict [expr {$arrival <= $budget ? "PASS" : "FAIL"}]
set line [format "%s: rst_reg_n to reg_ack %.1f ps at %s, budget %.1f ps (clk_reg %.1f ps less %s ps output delay)" \
    $verdict $arrival $::env(RESET_ACK_CORNER) $budget $period $::env(RESET_ACK_OUTPUT_DELAY)]
set channel [open $report a]
puts $channel $line
close $channel
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
