# Placement with timing repair

source [file join [file dirname [info script]] settings.tcl]
load_stage $build/3_3_scan_stitch.odb

# Buffer every port, so that each sees one cell
buffer_ports -inputs -outputs

# Place again with the chains in, timing-driven
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
write_db $build/4_1_global_place.odb
write_def $build/4_1_global_place.def
estimate_parasitics -placement
report_stage 4_1_global_place

# Repair slew, load and fan-out, which builds the scan_en tree
repair_design
write_db $build/4_2_repair_design.odb

# Repair setup at the slow corner
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
write_db $build/4_3_repair_timing.odb
write_def $build/4_3_repair_timing.def
estimate_parasitics -placement
report_stage 4_3_repair_timing

# Route globally for an overflow figure and slack on routed wires. The
# saved database holds the placement alone.
global_route -allow_congestion -verbose -congestion_report_file $build/reports/4_3_congestion.rpt
estimate_parasitics -global_routing
report_stage 4_3_global_route
