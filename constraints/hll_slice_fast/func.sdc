# Fast grade slice timing, functional mode

# Core and register port clocks
create_clock -name clk_core -period 870 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock tree slew at every tree pin, buffers and clock pins alike. The value
# is derived in the constraints guide (fast grade section).
set_max_transition -clock_path 75 [all_clocks]

# Scan enable is held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file macros have only a typical view, so they take twice the derate.
# They are present only when the partitions are timed flat with the slice.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}

# Time through the reset synchronizers' asynchronous set and clear arcs, so that
# an asserted reset is bounded up to key_ready.
set ::sta_preset_clear_arcs_enabled 1

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Keys and ready, west edge
set key_inputs [get_ports {key_valid* key_data*}]
set_input_delay {*}$core_clock -max 400 $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs
set_output_delay {*}$core_clock -max 470 [get_ports key_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports key_ready*]

# Hashes, east edge
set hash_outputs [get_ports {hash_valid* hash_data*}]
set_output_delay {*}$core_clock -max 450 $hash_outputs
set_output_delay {*}$core_clock -min 0 $hash_outputs

# Register port, north edge
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 1600 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 1800 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan chains, south edge. The highest-numbered chain holds the clk_reg flops.
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set core_chain_in [get_ports $core_chain_in]
set core_chain_out [get_ports $core_chain_out]
set reg_chain_in [get_ports "scan_in\[$reg_chain\]"]
set reg_chain_out [get_ports "scan_out\[$reg_chain\]"]

set_input_delay {*}$core_clock -max 218 $core_chain_in
set_input_delay {*}$core_clock -min 0 $core_chain_in
set_output_delay {*}$core_clock -max 218 $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_input_delay {*}$reg_clock -max 1000 $reg_chain_in
set_input_delay {*}$reg_clock -min 0 $reg_chain_in
set_output_delay {*}$reg_clock -max 1000 $reg_chain_out
set_output_delay {*}$reg_clock -min 0 $reg_chain_out

# Asynchronous resets, north edge
# Each reset is asserted asynchronously and released through its own domain's
# synchronizer, so its input is bounded to one core cycle and has no hold check.
# The bound also covers the set arc to key_ready, where the ready budget leaves
# 400 ps, so the source sees ready low at its first edge a cycle after the reset.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 870 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The register reset reaches reg_ack through one set arc and one gate. The
# requester sees the last acknowledge or 0 at its first edge after the
# assertion, and 0 from the next, so the path only has to fit in one clk_reg
# cycle less the 1800 ps output delay. A max delay would count that output
# delay inside its bound, so the path is cut for setup here and timed against
# the cycle by make reset-ack-delay.
set_false_path -setup -from [get_ports rst_reg_n] -to [get_ports reg_ack]

# Clock domain crossings
# clk_core and clk_reg are asynchronous. Every crossing ends on the first stage of
# a two- or three-flop synchronizer, or on a clk_reg register that loads the held
# result record only after the synchronized completion toggle, so each path is
# bounded to one core cycle and its hold check is cut.
set sync_first_stages [get_cells *_sync?stage*0*]
set result_record [get_cells *estimate?record?*]
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_reg] -to $sync_first_stages
set_false_path -hold -from [get_clocks clk_reg] -to $sync_first_stages
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $sync_first_stages
set_max_delay 870 -ignore_clock_latency -from $result_record -to [get_clocks clk_reg]
set_false_path -hold -from $result_record -to [get_clocks clk_reg]
