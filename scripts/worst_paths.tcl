# Worst paths of one level by kind

# Reads a level's routed netlist and parasitics of one corner with its
# functional constraints, and reports the worst setup or hold path of each
# kind: register to register, input to register and register to output.
set report $::env(PATHS_REPORT)
file mkdir [file dirname $report]
file delete -force $report

foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(PATHS_ROOT)
source $::env(PATHS_SDC)
cd $run_dir
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Leave the registers of the partitions out of a slice's own groups, since
# they are macros there
set registers [all_registers -edge_triggered]
set kinds [list \
    "register to register" [list -from $registers -to $registers] \
    "input to register" [list -from [all_inputs] -to $registers] \
    "register to output" [list -from $registers -to [all_outputs]]]

set channel [open $report w]
puts $channel "$::env(PATHS_TOP) at $::env(PATHS_CORNER), $::env(PATHS_SPEF)"
close $channel
set missing 0
foreach check $::env(PATHS_CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach {kind filter} $kinds {
        set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$filter]
        if {![llength $paths]} {
            puts "FAIL: no $check path from $kind"
            incr missing
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set line [format "%-6s %-22s %8.1f ps" $check $kind $slack]
        puts $line
        set channel [open $report a]
        puts $channel "\n$line"
        close $channel
        report_checks -path_delay $side -format full -digits 1 {*}$filter >> $report
    }
}
exit [expr {$missing ? 1 : 0}]
