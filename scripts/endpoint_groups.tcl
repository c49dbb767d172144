# Failing setup endpoints by group

# Reads a level's routed netlist and parasitics at SS with its functional
# constraints, optionally at another clk_core period, and counts the failing
# setup endpoints of each group with the worst path of each. The groups follow
# the design's units, by the endpoint's name.
set report $::env(GROUPS_REPORT)
file mkdir [file dirname $report]
foreach library $::env(GROUPS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(GROUPS_NETLIST)
link_design $::env(GROUPS_TOP)
read_spef $::env(GROUPS_SPEF)

# Read the constraints with every 943 ps figure at the period asked for
set handle [open $::env(GROUPS_SDC)]
set text [read $handle]
close $handle
set period $::env(GROUPS_PERIOD)
set count [regsub -all {(-period|set_max_delay) 943\M} $text "\\1 $period" text]
puts "constraints: $count clk_core period and bound figures set to $period ps"
set copy [file rootname $report].sdc
set handle [open $copy w]
puts $handle $text
close $handle
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(GROUPS_ROOT)
source $copy
cd $run_dir
set_propagated_clock [all_clocks]

# Group of an endpoint, from its name and its startpoint
proc group_of {start end} {
    foreach {pattern name} {
        *u_mixer.u_round_1.* "mixer round 1 tree (S2)"
        *u_mixer.shifted_s3* "mixer round 1 add and xorshift (S3)"
        *u_mixer.u_round_2.* "mixer round 2 tree (S4)"
        *u_mixer.product_s5* "mixer round 2 add (S5)"
        *u_mixer.hash_data* "mixer final xorshift (S6)"
        u_bank_*/wdata_in* "bank loop, write data"
        u_bank_*/w* "macro write port, mask and address"
        *u_pipeline.* "bank pipeline"
        u_partition_*/key_* "S0 to S1 bus"
        u_partition_*/epoch_swap "S0 to S1 bus"
        u_egress.* "S6 to S7 bus"
        u_ingress.ready* "ready"
        u_partition_*/rst_n "reset and control"
        u_partition_*/merge_start "reset and control"
        *u_estimate.g_divide* "estimate divider"
        *u_estimate.* "rest of the estimate unit"
        *u_merge_unit.* "merge unit"
        *u_register_port.* "register port"
        *u_pass_control.* "pass control"
    } {
        if {[string match $pattern $end]} {
            return $name
        }
    }
    if {[llength [get_ports -quiet $end]]} {
        return "outputs"
    }
    if {[llength [get_ports -quiet $start]]} {
        return "inputs"
    }
    return "other"
}

set worst {}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set channel [open $report w]
puts $channel "$::env(GROUPS_TOP) at SS, clk_core $period ps, $::env(GROUPS_SPEF)"
puts $channel "failing setup endpoints: [llength $paths]"
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set group [group_of $start $end]
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $start $end]
    }
}
if {[info exists counts]} {
    foreach group [lsort [dict keys $counts]] {
        lassign [dict get $worst $group] slack start end
        puts $channel [format "%-40s %5d  worst %7.1f ps  %s -> %s" $group [dict get $counts $group] $slack $start $end]
    }
}
close $channel
puts "groups: [llength $paths] failing endpoints, in $report"
