# Fill and final database

source [file join [file dirname [info script]] settings.tcl]
load_clocked_stage $results_dir/11_detailed_route.odb

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement
save_stage 12_final

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# Check that every supply pin reaches the M8 and M9 straps
check_power_grid -net VDD
check_power_grid -net VSS

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
read_sdc $::env(SDC_FILE)
report_stage 12_final
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} kit_corner {SS FF} {
    report_clock_balance $corner [partition_insertion $kit_corner]
}

# Check the limits with the scan enable free, so that its tree is counted
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/12_final.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout

# Static drop on the top's grid at SS with the default switching activity.
# The supply nets' M9 pins are taken as the sources whatever the source type,
# so the straps are fed along their whole length; make bump-pitch gives the
# drop from bump arrays. The partitions' own current is not in their views,
# so this covers the top's cells alone.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type BUMPS \
        -voltage_file $reports_dir/12_final.$net.voltage.csv
}
