# Detailed route

source [file join [file dirname [info script]] settings.tcl]
load_corners $build/6_1_global_route.odb

detailed_route -output_drc $build/reports/6_2_route_drc.rpt -verbose 1
write_db $build/6_2_detailed_route.odb
