# Global route with timing repair

source [file join [file dirname [info script]] settings.tcl]
load_clocked_stage $results_dir/9_repair_timing.odb

# Route and time the routes
global_route -congestion_report_file $reports_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_stage 10_before_repair

# Repair on the routes, then route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/10_congestion_repaired.rpt

# Check antennas. The kit sets no antenna rules, so a violation here means
# that the technology changed.
set antenna_violations [check_antennas -report_file $reports_dir/10_antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after global route"
}

save_stage 10_global_route

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_stage 10_global_route
foreach corner {slow fast} kit_corner {SS FF} {
    report_clock_balance $corner [partition_insertion $kit_corner]
}
