# Fill and final database of the ECO

source [file join [file dirname [info script]] settings.tcl]
load_eco $eco_build/2_detailed_route.odb

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement
write_db $eco_build/3_fill.odb

set final_dir $eco_build/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# Check that every supply pin reaches the top straps
if {$level eq "hll_slice"} {
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Time the layout as extracted with the derived rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
read_sdc $level_sdc
report_eco_timing 3_final
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/reports/3_final.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout
