# Partition ECO views for one corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views $eco_build/views
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $eco_build/3_fill.odb

# Leave the driving cell out of the constraints, because the slice drives
# the ports itself and its delay would be counted into every arc
set handle [open $level_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set view_sdc $views/${design}_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

# Time the extracted partition with the tree propagated. The constraints are
# read once the wires are known, so that the port delays count from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
source $layer_rc
read_spef $eco_build/final/$design.spef
read_sdc $view_sdc

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Record the clock insertion delay from the clock pin to the registers
set latency [clock_latency]
set handle [open $eco_build/reports/insertion_delay_$corner.rpt w]
puts $handle "Clock insertion delay from the clk_core pin, undriven, at $corner (ps)"
puts $handle "sinks    count      min      max     mean"
puts $handle [latency_line flops [dict get $latency flops]]
puts $handle [latency_line macros [dict get $latency macros]]
puts $handle ""
close $handle
