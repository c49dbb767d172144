# Detailed route of the changed nets

source [file join [file dirname [info script]] settings.tcl]
load_eco $eco_build/1_edit.odb

detailed_route -output_drc $eco_build/reports/2_route_drc.rpt -verbose 1
write_db $eco_build/2_detailed_route.odb
