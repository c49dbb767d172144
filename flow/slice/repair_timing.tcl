# Timing repair after the clock tree

source [file join [file dirname [info script]] settings.tcl]
load_clocked_stage $results_dir/8_clock_tree.odb

# Read the constraints again on estimated wires, so that the port delays
# count from the register nearest the mean clock arrival with its wires
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage 9_before_repair

# Repair limits, then setup, then hold at both corners
repair_limits
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
save_stage 9_repair_timing

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage 9_repair_timing
foreach corner {slow fast} kit_corner {SS FF} {
    report_clock_balance $corner [partition_insertion $kit_corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_repair_timing.electrical.rpt
