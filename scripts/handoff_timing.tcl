# Timing of a delivered netlist at one corner and mode

foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Time recovery, removal and clock gating checks too
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again after the constraints, so that the port loads
# are reduced with them
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Count the nets without parasitics
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
puts $text
if {![regexp {Found (\d+) unannotated} $text -> drivers]} {
    error "cannot read the annotation report"
}
set unannotated 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "cannot find the unannotated driver $name"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        puts "No parasitics on the loaded net of $name"
        incr unannotated
    }
}
puts "Unannotated drivers $drivers, of them with loads $unannotated"

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set handle [open $::env(CHECK_RESULT) w]
puts $handle [format "setup %.4f hold %.4f unannotated %d" $setup $hold $unannotated]
close $handle
puts [format "%s: setup %.4f ps, hold %.4f ps, %d nets unannotated" [file tail $::env(CHECK_RESULT)] $setup $hold $unannotated]
