# Fill and final database

source [file join [file dirname [info script]] settings.tcl]
load_corners $build/6_2_detailed_route.odb

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement
write_db $build/6_3_fill.odb

file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
read_sdc $sdc_file
report_stage 6_final
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
