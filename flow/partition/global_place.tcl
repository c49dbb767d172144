# Global placement for scan stitching

source [file join [file dirname [info script]] settings.tcl]
load_stage $build/3_1_scan_swap.odb

global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
write_db $build/3_2_global_place.odb
