# Global route with timing repair

source [file join [file dirname [info script]] settings.tcl]
load_corners $build/5_2_repair_timing.odb

# Route and time the routes
global_route -congestion_report_file $build/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage 6_1_before_repair

# Repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/6_1_congestion_repaired.rpt

# Check antennas. The kit's LEF sets no antenna rules and has no diode, so a
# violation here means the technology changed.
set antenna_violations [check_antennas -report_file $build/reports/6_1_antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after global route"
}

write_db $build/6_1_global_route.odb

estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage 6_1_global_route
