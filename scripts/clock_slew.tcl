# Clock tree slew

set level $::env(CLOCK_SLEW_LEVEL)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set report_dir $::env(CLOCK_SLEW_REPORT_DIR)
set summary $report_dir/summary.txt
set report $report_dir/clock_slew.rpt
file mkdir $report_dir
file delete -force $summary $report
set_thread_count $::env(CLOCK_SLEW_THREADS)
set title "Clock tree slew of the $level at $corner in $mode mode"
puts $title

set failures {}
set verdicts {}
set table {}
set details {}

proc judge {ok text} {
    if {!$ok && $text in $::failures} {
        return
    }
    set line "[expr {$ok ? "PASS" : "FAIL"}]: $text"
    if {!$ok} {
        lappend ::failures $text
    }
    lappend ::verdicts $line
    puts $line
}

proc note {text} {
    lappend ::verdicts "NOTE: $text"
    puts "NOTE: $text"
}

# Write the summary and the report, then stop
proc finish {} {
    set lines [list $::title]
    foreach {name value} $::input_names {
        lappend lines "$name $value"
    }
    lappend lines "" {*}$::table "" {*}$::verdicts
    set channel [open $::summary w]
    puts $channel [join $lines \n]
    close $channel
    set channel [open $::report w]
    puts $channel [join [concat $lines [list ""] $::details] \n]
    close $channel
    exit [expr {[llength $::failures] > 0}]
}

# Inputs of the level
set input_names [list Constraints $::env(CLOCK_SLEW_SDC) \
    "Partition netlist" $::env(CLOCK_SLEW_PARTITION_NETLIST) \
    "Partition parasitics" $::env(CLOCK_SLEW_PARTITION_SPEF)]
if {$level eq "slice"} {
    lappend input_names "Slice netlist" $::env(CLOCK_SLEW_SLICE_NETLIST) \
        "Slice parasitics" $::env(CLOCK_SLEW_SLICE_SPEF)
}

# Stop before any work when an input is missing
if {![llength $::env(CLOCK_SLEW_LIBERTY)]} {
    judge 0 "missing input: no Liberty files given"
}
foreach input [concat [dict values $input_names] $::env(CLOCK_SLEW_LIBERTY)] {
    if {![file isfile $input] || ![file readable $input]} {
        judge 0 "missing input '$input'"
    }
}
if {[llength $failures]} {
    finish
}

# Run a reading step and keep its warnings. A warning means that objects
# were dropped or renamed on the way in, so the check fails.
proc read_step {args} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $args} message]
    set text [utl::teeStringEnd]
    if {$status} {
        judge 0 "[lindex $args 0] stopped: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            judge 0 "[lindex $args 0]: $line"
        }
    }
}

# Libraries of the corner
puts "Reading the libraries"
foreach library $::env(CLOCK_SLEW_LIBERTY) {
    read_liberty $library
}

# Netlists
puts "Reading the netlists"
read_step read_verilog $::env(CLOCK_SLEW_PARTITION_NETLIST)
if {$level eq "partition"} {
    set top hll_partition
} else {
    read_step read_verilog $::env(CLOCK_SLEW_SLICE_NETLIST)
    set top hll_slice
}
if {[catch {link_design $top} message]} {
    judge 0 "cannot link $top: $message"
    finish
}

# Check that every cell has a timing view. Only physical cells may lack one.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [[$instance cell] name]
    if {![regexp {^(TAPCELL_|FILLER|DECAP)} $cell]} {
        dict incr unlinked $cell
    }
}
dict for {cell count} $unlinked {
    judge 0 "$count instances of $cell have no timing view"
}
if {[llength $failures]} {
    finish
}

# Find the partition copies
set partitions {}
if {$level eq "slice"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "hll_partition"} {
            lappend partitions [get_full_name $cell]
        }
    }
    set partitions [lsort -dictionary $partitions]
    puts "Partition copies: [join $partitions {, }]"
    if {[llength $partitions] != $::env(CLOCK_SLEW_PARTITION_COUNT)} {
        judge 0 "found [llength $partitions] partition copies, expected $::env(CLOCK_SLEW_PARTITION_COUNT)"
        finish
    }
}

# Read the parasitics of the level. The slice takes one copy of the
# partition's under each instance path.
proc read_parasitics {} {
    if {$::level eq "partition"} {
        read_step read_spef $::env(CLOCK_SLEW_PARTITION_SPEF)
        return
    }
    read_step read_spef $::env(CLOCK_SLEW_SLICE_SPEF)
    foreach partition $::partitions {
        read_step read_spef -path $partition $::env(CLOCK_SLEW_PARTITION_SPEF)
    }
}
puts "Reading the parasitics"
read_parasitics

# Record each slew limit as the constraints set it. A clock limit is kept per
# clock and edge, and the tighter of two limits wins. A form that cannot be
# read exactly fails the check rather than being skipped.
set clock_limits {}
set object_pattern {^_[0-9a-f]+_p_[A-Za-z]+$}
set limit_calls 0
set other_limits {}
proc record_limit {arguments} {
    set flags {}
    set positional {}
    foreach argument $arguments {
        if {$argument in {-clock_path -data_path -rise -fall}} {
            lappend flags $argument
        } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
            error "unknown option $argument"
        } else {
            lappend positional $argument
        }
    }
    if {[llength $positional] != 2} {
        error "expected a value and an object list, found [llength $positional] arguments"
    }
    lassign $positional value objects
    if {![string is double -strict $value] || $value <= 0} {
        error "value '$value' is not a positive number"
    }
    if {![llength $objects]} {
        error "no objects"
    }
    set clocks {}
    set others {}
    foreach object $objects {
        if {$object eq [current_design]} {
            set type design
        } elseif {![regexp $::object_pattern $object] || [catch {sta::object_type $object} type]} {
            error "'$object' is a name, not an object"
        }
        if {$type eq "Clock"} {
            lappend clocks [get_name $object]
        } else {
            lappend others $type
        }
    }
    if {[llength $clocks] && [llength $others]} {
        error "clocks mixed with [lsort -unique $others] objects"
    }
    set edges {}
    foreach edge {rise fall} {
        if {"-$edge" in $flags} {
            lappend edges $edge
        }
    }
    if {![llength $edges]} {
        set edges {rise fall}
    }
    if {![llength $clocks]} {
        if {"-clock_path" in $flags} {
            error "-clock_path on [lsort -unique $others] objects, not on clocks"
        }
        lappend ::other_limits "$value ps on [lsort -unique $others] objects"
        return
    }
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        lappend ::other_limits "$value ps on the data paths of [join $clocks {, }]"
        return
    }
    foreach clock $clocks {
        foreach edge $edges {
            if {![dict exists $::clock_limits $clock $edge] || $value < [dict get $::clock_limits $clock $edge]} {
                dict set ::clock_limits $clock $edge $value
            }
        }
    }
}

# Write a call's arguments with objects by name
proc describe {arguments} {
    set words {}
    foreach argument $arguments {
        set names {}
        foreach item $argument {
            if {![regexp $::object_pattern $item] || [catch {get_full_name $item} name]} {
                set names {}
                break
            }
            lappend names $name
        }
        lappend words [expr {[llength $names] ? "\[[join $names]\]" : $argument}]
    }
    join $words
}

rename ::set_max_transition ::clock_slew_sdc_max_transition
proc ::set_max_transition {args} {
    incr ::limit_calls
    if {[catch {record_limit $args} message]} {
        judge 0 "cannot read the slew limit 'set_max_transition [describe $args]': $message"
    }
    uplevel 1 [list ::clock_slew_sdc_max_transition {*}$args]
}

# Read the constraints with the tree built. The parasitics are read again
# afterwards, because a load set once arrivals have been asked for reaches
# the nets only through a fresh read.
puts "Reading the constraints"
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(CLOCK_SLEW_ROOT)
read_step source $::env(CLOCK_SLEW_SDC)
cd $run_dir
rename ::set_max_transition {}
rename ::clock_slew_sdc_max_transition ::set_max_transition
set_propagated_clock [all_clocks]
read_parasitics

# Check the limits against the constraint text. A line that names the command
# but never ran, such as one in a branch that was not taken, fails the check.
set channel [open $::env(CLOCK_SLEW_SDC)]
set written 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*#} $line] && [regexp {\mset_max_transition\M} $line]} {
        incr written
    }
}
close $channel
if {$written > $limit_calls} {
    judge 0 "cannot read the slew limits: the constraints have $written set_max_transition lines, of which $limit_calls ran"
}
if {[llength $failures]} {
    finish
}

# Clock source ports and the clocks that each carries. The timer gives a
# port as its top-level pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]]} {
            dict lappend clock_ports $name [get_name $clock]
        }
    }
}

# Check that every loaded net has parasitics
puts "Checking the parasitic annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    judge 0 "cannot read the parasitic annotation report"
    finish
}
set unannotated 0
set clock_unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set port ""
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
    }
    if {$pin eq "" && $port eq ""} {
        judge 0 "cannot find the driver $name without parasitics"
        continue
    }
    set net [get_nets -quiet -of_objects [concat $pin $port]]
    if {$net eq ""} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} {
        continue
    }
    incr unannotated
    set on_clock [expr {$pin ne "" ? [sta::is_clock $pin] : [dict exists $clock_ports $name]}]
    incr clock_unannotated $on_clock
    if {$unannotated <= 20} {
        puts "No parasitics: $name ([get_full_name $net])[expr {$on_clock ? ", clock network" : ""}]"
    }
}
if {$unannotated + $partial > 0} {
    judge 0 "$unannotated loaded nets without parasitics, $clock_unannotated of them on the clock network, $partial drivers with them only in part"
    finish
}
lappend input_names "Loaded nets without parasitics" 0

# Worst late slew of a pin, as {slew edge rise fall}
proc worst_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    expr {$rise >= $fall ? [list $rise rise $rise $fall] : [list $fall fall $rise $fall]}
}

# Name the kind of a leaf pin in the clock network
proc pin_kind {pin cell} {
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    if {[get_property $cell is_buffer]} {
        return "buffer $direction"
    }
    if {[get_property $cell is_inverter]} {
        return "inverter $direction"
    }
    if {[get_property $cell is_clock_gate]} {
        return "clock gate $direction"
    }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        return [expr {$direction eq "input" ? "macro clock" : "unclassified"}]
    }
    if {[get_property $cell is_sequential]} {
        return [expr {[get_property $pin is_register_clock] ? "flop clock" : "unclassified"}]
    }
    return "logic $direction"
}

proc group_of {name} {
    if {$::level eq "partition"} {
        return partition
    }
    expr {[regexp {^([^/]+)/} $name -> instance] && $instance in $::partitions ? "partitions" : "slice"}
}

# Tree pins are kept as {name group kind clocks slew edge rise fall}
puts "Collecting the clock network"
set tree {}
set clocks_seen {}
dict for {name clock_names} $clock_ports {
    lappend tree [list $name [group_of $name] "clock port" $clock_names {*}[worst_slew [get_ports $name]]]
}
set outside {}
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        continue
    }
    set sequential [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
    foreach pin [get_pins -of_objects $instance] {
        if {![sta::is_clock $pin]} {
            if {$sequential && [get_property $pin is_register_clock]} {
                lappend outside [get_full_name $pin]
            }
            continue
        }
        set name [get_full_name $pin]
        set clock_names [lmap item [get_property $pin clocks] {get_name $item}]
        lappend tree [list $name [group_of $name] [pin_kind $pin $cell] $clock_names {*}[worst_slew $pin]]
    }
}

# The timer has no slew of its own at a partition's clock pin, so the pin
# takes the worst slew of the cells that it drives inside the partition. That
# bounds the slew at the pin from above.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}
foreach partition $partitions {
    foreach pin [get_pins -quiet $partition/* -filter "direction == input"] {
        set outer [get_nets -quiet -of_objects $pin]
        if {$outer eq "" || ![dict exists $clock_nets [get_full_name $outer]]} {
            continue
        }
        set name [get_full_name $pin]
        set inner [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        set worst {}
        set clock_names {}
        foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
            if {[get_property $load is_hierarchical] || ![sta::is_clock $load]} {
                continue
            }
            lappend clock_names {*}[lmap item [get_property $load clocks] {get_name $item}]
            set slew [worst_slew $load]
            if {![llength $worst] || [lindex $slew 0] > [lindex $worst 0]} {
                set worst $slew
            }
        }
        if {![llength $worst]} {
            judge 0 "partition clock pin $name drives no clock pin inside"
            continue
        }
        lappend tree [list $name slice "partition clock pin" [lsort -unique $clock_names] {*}$worst]
    }
}
puts "Tree pins: [llength $tree]"
if {![llength $tree]} {
    judge 0 "no clock tree pin found"
    finish
}

# A register clock pin that no clock reaches would go unmeasured, as behind a
# clock gate whose clock arc the case analysis turns off
if {[llength $outside]} {
    foreach name [lrange $outside 0 19] {
        puts "Outside the clock network: $name"
    }
    judge 0 "[llength $outside] register clock pins outside the clock network, first [lindex $outside 0]"
}

# Every clock with sources must reach at least one register or macro
foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
        continue
    }
    set name [get_name $clock]
    set sinks 0
    foreach entry $tree {
        if {[lindex $entry 2] in {"flop clock" "macro clock"} && $name in [lindex $entry 3]} {
            incr sinks
        }
    }
    if {!$sinks} {
        judge 0 "no clock tree pin found: clock $name reaches no register"
    }
}
if {[llength $failures]} {
    finish
}

# Limit of a tree pin on one edge, the tightest of its clocks, empty when none
proc pin_limit {clock_names edge} {
    set limit {}
    foreach clock $clock_names {
        if {[dict exists $::clock_limits $clock $edge]} {
            set value [dict get $::clock_limits $clock $edge]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    return $limit
}

# Judge each pin on both edges, and keep the edge furthest over its limit
set over {}
foreach entry $tree {
    lassign $entry name group kind clock_names slew edge rise fall
    set worst {}
    foreach edge_name {rise fall} value [list $rise $fall] {
        set limit [pin_limit $clock_names $edge_name]
        if {$limit ne "" && $value > $limit && (![llength $worst] || $value - $limit > [lindex $worst end])} {
            set worst [list $name $group $kind $edge_name $value $limit [expr {$value - $limit}]]
        }
    }
    if {[llength $worst]} {
        lappend over $worst
    }
}

proc ps {value} {
    format %.1f $value
}

# Pin count and worst pin per group and kind
set kind_order {"clock port" "buffer input" "buffer output" "inverter input" "inverter output" \
    "clock gate input" "clock gate output" "logic input" "logic output" "flop clock" "macro clock" \
    "partition clock pin" unclassified}
set rows {}
foreach entry $tree {
    lassign $entry name group kind
    set key [list $group $kind]
    dict lappend rows $key $entry
}
lappend table "Worst late slew per kind of clock tree pin, the larger of rise and fall (ps)" \
    [format "%-10s %-20s %6s %8s %-4s  %s" Group Kind Pins Worst Edge Pin]
foreach group {slice partitions partition} {
    foreach kind $kind_order {
        if {![dict exists $rows [list $group $kind]]} {
            continue
        }
        set entries [dict get $rows [list $group $kind]]
        set worst [lindex [lsort -real -decreasing -index 4 $entries] 0]
        lappend table [format "%-10s %-20s %6d %8s %-4s  %s" $group $kind [llength $entries] \
            [ps [lindex $worst 4]] [lindex $worst 5] [lindex $worst 0]]
    }
}
set sorted [lsort -real -decreasing -index 4 $tree]
lassign [lindex $sorted 0] worst_name worst_group worst_kind worst_clocks worst_slew worst_edge
lappend table [format "%-10s %-20s %6d %8s %-4s  %s" all "" [llength $tree] [ps $worst_slew] $worst_edge $worst_name]

# Limits as read from the constraints
lappend table ""
if {![dict size $clock_limits]} {
    lappend table "Clock-path slew limit: none in the constraints"
} else {
    dict for {clock edges} $clock_limits {
        lappend table "Clock-path slew limit of $clock: [join [lmap {edge value} $edges {string cat "$edge " [ps $value] " ps"}] {, }]"
    }
}
foreach limit $other_limits {
    lappend table "Other slew limit, not checked here: $limit"
}
set unlimited {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] && ![dict exists $clock_limits [get_name $clock]]} {
        lappend unlimited [get_name $clock]
    }
}
if {[dict size $clock_limits] && [llength $unlimited]} {
    lappend table "No clock-path slew limit on [join $unlimited {, }]"
}

# Pins over their limit, the first of them in the summary
if {[llength $over]} {
    lappend table "" "Pins over their clock-path slew limit: [llength $over]" \
        [format "%-10s %-20s %-4s %8s %8s  %s" Group Kind Edge Slew Limit Pin]
    foreach entry [lrange [lsort -real -decreasing -index 4 $over] 0 19] {
        lassign $entry name group kind edge value limit
        lappend table [format "%-10s %-20s %-4s %8s %8s  %s" $group $kind $edge [ps $value] [ps $limit] $name]
    }
    if {[llength $over] > 20} {
        lappend table "[expr {[llength $over] - 20}] more in the report"
    }
}

# Pins that the kinds do not cover
set unclassified [lsearch -all -inline -index 2 $tree unclassified]
if {[llength $unclassified]} {
    lappend details "Unclassified clock network pins ([llength $unclassified])"
    foreach entry $unclassified {
        lappend details [format "  %8s %-4s  %s" [ps [lindex $entry 4]] [lindex $entry 5] [lindex $entry 0]]
    }
    lappend details ""
}

# Pins over their limit, then the worst pins of all
if {[llength $over]} {
    lappend details "Pins over their clock-path slew limit ([llength $over])" \
        [format "  %-10s %-20s %-4s %8s %8s  %s" Group Kind Edge Slew Limit Pin]
    foreach entry [lsort -real -decreasing -index 4 $over] {
        lassign $entry name group kind edge value limit
        lappend details [format "  %-10s %-20s %-4s %8s %8s  %s" $group $kind $edge [ps $value] [ps $limit] $name]
    }
    lappend details ""
}
lappend details "Worst 40 clock tree pins" \
    [format "  %-10s %-20s %8s %8s %8s  %-18s %s" Group Kind Worst Rise Fall Clocks Pin]
foreach entry [lrange $sorted 0 39] {
    lassign $entry name group kind clock_names slew edge rise fall
    lappend details [format "  %-10s %-20s %8s %8s %8s  %-18s %s" $group $kind [ps $slew] [ps $rise] [ps $fall] \
        [join $clock_names ,] $name]
}

# Verdict
set figures "[llength $tree] tree pins, worst [ps $worst_slew] ps ($worst_edge) at $worst_kind $worst_name"
if {[llength $unclassified]} {
    append figures ", [llength $unclassified] unclassified"
}
set unchecked [expr {[llength $unlimited] ? "; no limit on [join $unlimited {, }]" : ""}]
if {![dict size $clock_limits]} {
    note "$figures; no clock-path slew limit in SDC: figures only"
} elseif {[llength $over]} {
    lassign [lindex [lsort -real -decreasing -index 4 $over] 0] name group kind edge value limit
    judge 0 "slew over the limit at [llength $over] of [llength $tree] tree pins, worst [ps $value] ps ($edge) at $kind $name, limit [ps $limit] ps$unchecked"
} else {
    set limits [lsort -real -unique [concat {*}[lmap {clock edges} $clock_limits {dict values $edges}]]]
    judge 1 "$figures, limit [join [lmap value $limits {ps $value}] { to }] ps$unchecked"
}
finish
