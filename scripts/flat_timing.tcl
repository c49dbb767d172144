# Flat timing of the slice

# Estimate the slice's own nets from its placement, when no routed slice exists.
# The netlist is written from the same database as the parasitics. An inner net
# that carries a port's name is renamed first, because the netlist writer would
# rename it and the parasitics would then miss it.
if {$::env(FLAT_STEP) eq "estimate"} {
    read_liberty [lindex $::env(FLAT_LIBERTY) 0]
    read_db $::env(FLAT_ESTIMATE_DB)
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set port [$block findBTerm [$net getName]]
        if {$port ne "NULL" && [$port getNet] ne $net} {
            set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_inner
            puts "Renamed inner net [$net getName] to $name"
            $net rename $name
        }
    }
    source $::env(FLAT_RC_FILE)
    estimate_parasitics -placement -spef_file $::env(FLAT_SLICE_SPEF)

    # Leave out cells without signal pins, which have no timing view
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(FLAT_SLICE_NETLIST)
    exit 0
}

set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set report_dir $::env(FLAT_REPORT_DIR)
set report $report_dir/flat_timing.rpt
set summary $report_dir/summary.txt
file mkdir $report_dir
file delete -force $report $summary
set_thread_count $::env(FLAT_THREADS)

set failures {}
proc fail {message} {
    if {$message ni $::failures} {
        lappend ::failures $message
        puts "FAIL: $message"
    }
}

# Stop before any work when an input is missing
set inputs [list $::env(FLAT_SDC) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) \
    $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) {*}$::env(FLAT_LIBERTY)]
foreach input $inputs {
    if {![file readable $input]} {
        puts "FAIL: missing input $input"
        exit 1
    }
}

# Run a reading step and keep its warnings. Any warning means that objects were
# dropped or renamed on the way in, so the run fails.
proc read_step {args} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $args} message]
    set text [utl::teeStringEnd]
    if {$status} {
        fail "[lindex $args 0] stopped: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            fail "[lindex $args 0]: $line"
        }
    }
}

# Libraries of the corner
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# Link both levels
read_step read_verilog $::env(FLAT_PARTITION_NETLIST)
read_step read_verilog $::env(FLAT_SLICE_NETLIST)
link_design hll_slice

# Check that every cell has a timing view. Only physical cells may lack one.
set physical_cells {TAPCELL_* FILLER* DECAP*}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [[$instance cell] name]
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $cell]} {
            set physical 1
        }
    }
    if {!$physical} {
        dict incr unlinked $cell
    }
}
dict for {cell count} $unlinked {
    fail "$count instances of $cell have no timing view"
}
if {[llength $failures]} {
    exit 1
}

# Find the partition copies
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "hll_partition"} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort -dictionary $partitions]
puts "Partition copies: [llength $partitions] ([join $partitions {, }])"
if {[llength $partitions] != $::env(FLAT_PARTITION_COUNT)} {
    fail "found [llength $partitions] partition copies, expected $::env(FLAT_PARTITION_COUNT)"
    exit 1
}

# Each copy takes the partition's parasitics under its own path. The files are
# read again after the SDC, because a load that the SDC sets once arrivals have
# been asked for reaches the nets only through a fresh read.
proc read_parasitics {} {
    read_step read_spef $::env(FLAT_SLICE_SPEF)
    foreach partition $::partitions {
        read_step read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
    }
}
read_parasitics

# Constraints, with the tree built
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set run_dir [pwd]
cd $::env(FLAT_ROOT)
read_step source $::env(FLAT_SDC)
cd $run_dir
set_propagated_clock [all_clocks]
read_parasitics

# Check that every loaded net has parasitics. Drivers whose nets have no load,
# such as unused adder outputs and unused input ports, need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
    set drivers ?
    set partial ?
} else {
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            fail "cannot find the driver $name without parasitics"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            incr unannotated
            if {$unannotated <= 20} {
                puts "No parasitics: $name ([get_full_name $net])"
            }
        }
    }
    if {$unannotated + $partial > 0} {
        fail "$unannotated loaded nets without parasitics, $partial drivers with them only in part"
    }
}
puts "Drivers without parasitics: $drivers, of which on loaded nets: $unannotated"

# Sort the registers of the two stage crossings
set ingress {}
set egress {}
set partition_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match u_ingress.* $name]} {
        lappend ingress $cell
    } elseif {[string match u_egress.* $name]} {
        lappend egress $cell
    } elseif {[string match u_partition_*/* $name]} {
        lappend partition_registers $cell
    }
}
puts "Registers: [llength $ingress] ingress, [llength $egress] egress, [llength $partition_registers] in partitions"
foreach {kind cells} [list ingress $ingress egress $egress partition $partition_registers] {
    if {![llength $cells]} {
        fail "no $kind registers found"
        exit 1
    }
}
set groups [list \
    all {} \
    S0_S1 [list -from $ingress -to $partition_registers] \
    S6_S7 [list -from $partition_registers -to $egress]]

# Worst slack of one side and group in ps, empty when no path is timed
proc worst_slack {side filter} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$filter] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Judge and report each check and group
set paths $report_dir/paths.rpt
file delete -force $paths
set rows {}
foreach {check side} {setup max hold min} {
    if {$check ni $checks} {
        continue
    }
    foreach {group filter} $groups {
        set slack [worst_slack $side $filter]
        if {$slack eq ""} {
            fail "no $check path timed in group $group"
            set result FAIL
        } elseif {$slack < 0} {
            fail "$check slack [format %.1f $slack] ps in group $group"
            set result FAIL
        } else {
            set result PASS
        }
        lappend rows [list $corner $check $group [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $result]
        set channel [open $paths a]
        puts $channel "\n$check, group $group\n"
        close $channel
        report_checks -path_delay $side -group_path_count 20 -format end {*}$filter >> $paths
        report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
            -digits 1 {*}$filter >> $paths
    }
}

# Write the summary, and the report with the summary above the paths
if {$::env(FLAT_ESTIMATED)} {
    set parasitics "slice nets ESTIMATED from the placement, not a sign-off result"
} else {
    set parasitics "extracted at both levels"
}
set lines [list \
    "Corner $corner, $parasitics" \
    "Slice netlist $::env(FLAT_SLICE_NETLIST)" \
    "Slice parasitics $::env(FLAT_SLICE_SPEF)" \
    "Partition netlist $::env(FLAT_PARTITION_NETLIST)" \
    "Partition parasitics $::env(FLAT_PARTITION_SPEF), [llength $partitions] copies" \
    "Loaded nets without parasitics $unannotated, drivers with them in part $partial" \
    [format "%-6s %-6s %-6s %10s  %s" Corner Check Group "Slack (ps)" Result]]
foreach row $rows {
    lappend lines [format "%-6s %-6s %-6s %10s  %s" {*}$row]
}
foreach message [lrange $failures 0 9] {
    lappend lines "FAIL: $message"
}
if {[llength $failures] > 10} {
    lappend lines "FAIL: [expr {[llength $failures] - 10}] more in the log"
}
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
set channel [open $paths]
set path_text [read $channel]
close $channel
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel $path_text
close $channel
file delete $paths

if {[llength $failures]} {
    exit 1
}
