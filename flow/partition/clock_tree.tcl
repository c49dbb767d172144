# Clock tree

source [file join [file dirname [info script]] settings.tcl]
load_stage $build/4_3_repair_timing.odb
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Drive each macro clock pin from its own gate, sized up, in place of the
# buffer that the tree puts behind the gate. The pin loads 25 fF, and with the
# buffer the macros were clocked about 28 ps after the mean of the flops.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_buffers {}
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2} continue
        set gate [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} continue
        if {[llength [[$gate getNet] getITerms]] != 2} continue
        lappend macro_buffers [$buffer getName]
        lappend macro_gates [[$gate getInst] getName]
    }
}
puts "Driving [llength $macro_gates] macro clock pins from their gates"
if {[llength $macro_buffers]} {
    remove_buffers $macro_buffers
    foreach gate $macro_gates {
        replace_cell $gate $macro_gate_cell
    }
}

detailed_placement
check_placement
write_db $build/5_1_clock_tree.odb

# Report the tree on placement estimates
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
set latency [clock_latency]
puts "latency   count      min      max     mean"
puts [latency_line flops [dict get $latency flops]]
puts [latency_line macros [dict get $latency macros]]
