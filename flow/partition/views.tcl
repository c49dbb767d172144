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
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
