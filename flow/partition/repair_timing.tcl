# Timing repair after the clock tree

source [file join [file dirname [info script]] settings.tcl]
load_corners $build/5_1_clock_tree.odb

# Read the constraints again on estimated wires, so that the port delays
# count from the register nearest the mean clock arrival with its wires
estimate_parasitics -placement
read_sdc $sdc_file
report_stage 5_2_before_repair

# Repair limits, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
write_db $build/5_2_repair_timing.odb

estimate_parasitics -placement
read_sdc $sdc_file
report_stage 5_2_repair_timing
set latency [clock_latency slow]
puts "latency   count      min      max     mean"
puts [latency_line flops [dict get $latency flops]]
puts [latency_line macros [dict get $latency macros]]
