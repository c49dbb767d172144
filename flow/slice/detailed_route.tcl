# Detailed route

source [file join [file dirname [info script]] settings.tcl]
load_clocked_stage $results_dir/10_global_route.odb

detailed_route -output_drc $reports_dir/11_route_drc.rpt -verbose 1
save_stage 11_detailed_route
