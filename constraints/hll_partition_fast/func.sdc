# Fast grade partition timing, functional mode

# Core clock
create_clock -name clk_core -period 870 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock tree slew at every tree pin, buffers and clock pins alike. The value
# is derived in the constraints guide (fast grade section).
set_max_transition -clock_path 75 [all_clocks]

# Scan enable is held low by the slice in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file macros have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Keys from the west strip (stage 0 to stage 1)
set key_inputs [get_ports {key_valid* key_data* epoch_swap}]
set_input_delay {*}$core_clock -max 640 $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs

# Ready to the west strip
set_output_delay {*}$core_clock -max 640 [get_ports key_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports key_ready*]

# Hashes to the east strip (stage 6 to stage 7)
set hash_outputs [get_ports {hash_valid* hash_data*}]
set_output_delay {*}$core_clock -max 640 $hash_outputs
set_output_delay {*}$core_clock -min 0 $hash_outputs

# Merge stream and status to the centre channel
set merge_outputs [get_ports {merge_valid merge_data* drained init_done}]
set_output_delay {*}$core_clock -max 640 $merge_outputs
set_output_delay {*}$core_clock -min 0 $merge_outputs

# Reset and merge start from the distribution registers
set control_inputs [get_ports {rst_n merge_start}]
set_input_delay {*}$core_clock -max 250 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs

# Scan chains
set_input_delay {*}$core_clock -max 522 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 522 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
