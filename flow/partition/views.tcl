# Abstract and timing view for one corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# The slice drives the ports itself, so the driving cell comes out of the
# constraints; left in, its delay would be counted into every arc
set handle [open $sdc_file]
set text [read $handle]
close $handle
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
set view_sdc $views/${design}_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

# Time the routed partition on its extracted wires with the tree propagated.
# The constraints are read once the wires are known, so that the port delays
# count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $layer_rc
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $view_sdc
    estimate_parasitics -placement
}
read_sdc $view_sdc

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Record the clock insertion delay from the clock pin to the registers
set latency [clock_latency]
set handle [open $build/reports/insertion_delay_$corner.rpt w]
puts $handle "Clock insertion delay from the clk_core pin, undriven, at $corner (ps)"
puts $handle "sinks    count      min      max     mean"
puts $handle [latency_line flops [dict get $latency flops]]
puts $handle [latency_line macros [dict get $latency macros]]
puts $handle ""
close $handle
