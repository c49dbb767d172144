# Clock insertion delay and skew

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report_dir $::env(CLOCK_REPORT_DIR)
set summary $report_dir/summary.txt
set report $report_dir/clock_check.rpt
file mkdir $report_dir
file delete -force $summary $report
set_thread_count $::env(CLOCK_THREADS)
puts "Clock check of the $level at $corner"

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

# Write the summary and the report, then stop
proc finish {} {
    set lines [list "Clock check of the $::level at $::corner"]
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
set input_names [list Constraints $::env(CLOCK_SDC) \
    "Partition netlist" $::env(CLOCK_PARTITION_NETLIST) \
    "Partition parasitics" $::env(CLOCK_PARTITION_SPEF)]
if {$level eq "partition"} {
    lappend input_names "Insertion report" $::env(CLOCK_INSERTION_REPORT)
} else {
    lappend input_names "Slice netlist" $::env(CLOCK_SLICE_NETLIST) \
        "Slice parasitics" $::env(CLOCK_SLICE_SPEF)
}

# Stop before any work when an input is missing
foreach input [concat [dict values $input_names] $::env(CLOCK_LIBERTY)] {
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
foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}

# Netlists
puts "Reading the netlists"
read_step read_verilog $::env(CLOCK_PARTITION_NETLIST)
if {$level eq "partition"} {
    set top hll_partition
} else {
    read_step read_verilog $::env(CLOCK_SLICE_NETLIST)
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
    if {[llength $partitions] != $::env(CLOCK_PARTITION_COUNT)} {
        judge 0 "found [llength $partitions] partition copies, expected $::env(CLOCK_PARTITION_COUNT)"
        finish
    }
}

# Read the parasitics of the level. The slice takes one copy of the
# partition's under each instance path.
proc read_parasitics {} {
    if {$::level eq "partition"} {
        read_step read_spef $::env(CLOCK_PARTITION_SPEF)
        return
    }
    read_step read_spef $::env(CLOCK_SLICE_SPEF)
    foreach partition $::partitions {
        read_step read_spef -path $partition $::env(CLOCK_PARTITION_SPEF)
    }
}
puts "Reading the parasitics"
read_parasitics

# The partition is timed with its clock port undriven, as its views and its
# insertion report are written, because the slice drives that pin itself.
# The driving cells therefore come out of its constraints.
set sdc $::env(CLOCK_SDC)
if {$level eq "partition"} {
    set channel [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
    close $channel
    set sdc $report_dir/undriven.sdc
    set channel [open $sdc w]
    puts $channel [join $lines \n]
    close $channel
}

# Read the constraints with the tree built. The parasitics are read again
# afterwards, because a load set once arrivals have been asked for reaches
# the nets only through a fresh read.
puts "Reading the constraints"
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(CLOCK_ROOT)
read_step source $sdc
cd $run_dir
set_propagated_clock [all_clocks]
read_parasitics
if {[llength $failures]} {
    finish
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
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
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
    judge 0 "$unannotated loaded nets without parasitics, $partial drivers with them only in part"
    finish
}
lappend input_names "Loaded nets without parasitics" 0

# Early and late arrival of a clock's rising edge at a pin, empty when the
# clock does not reach it
proc rise_arrival {pin clock} {
    set text [sta::redirect_string_begin; report_arrival -digits 3 $pin; sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Count, minimum, maximum and mean of a list
proc statistics {values} {
    if {![llength $values]} {
        return {0 {} {} {}}
    }
    list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Sinks are kept as {pin early late}. Insertion delay is the mean of the early
# and late arrival, as in the insertion report, and skew is taken on the late
# and on the early arrivals separately.
proc insertion {sinks} {
    statistics [lmap sink $sinks {expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0}}]
}
proc skew {sinks index} {
    lassign [statistics [lmap sink $sinks {lindex $sink $index}]] count low high
    expr {$count ? $high - $low : ""}
}

# List the earliest and latest sinks of a group in the report
set details [list "Earliest and latest sinks by late arrival (ps)" \
    [format "%-14s %-8s %8s %8s  %s" Group Sink Early Late Pin]]
proc extremes {name sinks} {
    set sorted [lsort -real -index 2 $sinks]
    foreach {label sink} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
        lassign $sink pin early late
        lappend ::details [format "%-14s %-8s %8.1f %8.1f  %s" $name $label $early $late [get_full_name $pin]]
    }
}

# Collect the register clock pins of a clock, without clock gates and macros
set macro_master fakeregfile_128x64
proc register_sinks {clock} {
    set sinks {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq $::macro_master || [string match ICG* $cell]} {
            continue
        }
        set arrival [rise_arrival $pin $clock]
        if {[llength $arrival]} {
            lappend sinks [list $pin {*}$arrival]
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    list $sinks $unclocked
}

# Partition level
if {$level eq "partition"} {
    puts "Measuring arrivals at the register clock pins"
    lassign [register_sinks clk_core] flops unclocked
    set macros {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *clk"] {
        set arrival [rise_arrival $pin clk_core]
        if {[llength $arrival]} {
            lappend macros [list $pin {*}$arrival]
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    foreach pin [lrange $unclocked 0 19] {
        puts "No clk_core arrival: $pin"
    }
    if {![llength $flops]} {
        judge 0 "no flop found on clk_core"
        finish
    }

    # Insertion delay from the clock port
    lappend table "Insertion delay from the clk_core port, mean of early and late rise arrival (ps)" \
        [format "%-8s %6s %8s %8s %8s" Sinks Count Min Max Mean]
    set figures {}
    foreach {name sinks} [list flops $flops macros $macros] {
        lassign [insertion $sinks] count low high mean
        lappend table [format "%-8s %6d %8s %8s %8s" $name $count [ps $low] [ps $high] [ps $mean]]
        lappend figures "$count $name [ps $low] to [ps $high] ps, mean [ps $mean]"
        if {$count} {
            extremes $name $sinks
        }
    }
    judge [expr {![llength $unclocked] && [llength $macros]}] \
        "insertion [join $figures {, }], [llength $unclocked] clock pins without a clk_core arrival"

    # Skew at the flops, late and early
    set limit 40
    set late [skew $flops 2]
    set early [skew $flops 1]
    lappend table "" [format "Flop skew (ps): late %s, early %s, limit %d" [ps $late] [ps $early] $limit]
    judge [expr {max($late, $early) <= $limit}] \
        "flop skew [ps $late] ps late, [ps $early] ps early (limit $limit ps)"

    # Compare the mean with the insertion report, which the slice's tree took
    # as the sink delay of every partition clock pin
    set limit 2
    set stated ""
    set channel [open $::env(CLOCK_INSERTION_REPORT)]
    set section ""
    foreach line [split [read $channel] \n] {
        regexp {at (\w+) \(ps\)} $line -> section
        if {$section eq $corner && [regexp {^flops\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> mean]} {
            set stated $mean
        }
    }
    close $channel
    set measured [lindex [insertion $flops] 3]
    if {$stated eq ""} {
        judge 0 "insertion report has no flops row at $corner"
    } else {
        set difference [expr {$measured - $stated}]
        lappend table [format "Flop insertion mean (ps): measured %s, insertion report %s, difference %+.1f, limit %d" \
            [ps $measured] $stated $difference $limit]
        judge [expr {abs($difference) <= $limit}] \
            [format "flop insertion mean %s ps, insertion report %s ps, difference %+.1f ps (limit %d ps)" \
                [ps $measured] $stated $difference $limit]
    }
    finish
}

# Slice level: sort the clk_core flops by partition copy
puts "Measuring arrivals at the register clock pins"
lassign [register_sinks clk_core] core_sinks unclocked
lassign [register_sinks clk_reg] reg_flops reg_unclocked
set unclocked [concat $unclocked $reg_unclocked]
foreach pin [lrange $unclocked 0 19] {
    puts "No clock arrival: $pin"
}
set groups [dict create top {}]
foreach partition $partitions {
    dict set groups $partition {}
}
foreach sink $core_sinks {
    set name [get_full_name [lindex $sink 0]]
    if {[regexp {^([^/]+)/} $name -> instance] && [dict exists $groups $instance]} {
        dict lappend groups $instance $sink
    } else {
        dict lappend groups top $sink
    }
}

# Arrival at each partition clock pin, which the timer gives as that at the
# first cell behind it
set pin_arrivals {}
set missing_pins {}
foreach partition $partitions {
    set arrival [rise_arrival [get_pins $partition/clk_core] clk_core]
    if {[llength $arrival]} {
        dict set pin_arrivals $partition [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    } else {
        lappend missing_pins $partition
    }
}

# Insertion delay from clk_core per group
lappend table "Insertion delay from the clk_core port, mean of early and late rise arrival (ps)" \
    [format "%-14s %8s %6s %8s %8s %8s %10s" Group Pin Count Min Max Mean "Pin to mean"]
set empty {}
dict for {name sinks} $groups {
    lassign [insertion $sinks] count low high mean
    if {!$count} {
        lappend empty $name
    } else {
        extremes $name $sinks
    }
    set pin [expr {[dict exists $pin_arrivals $name] ? [dict get $pin_arrivals $name] : ""}]
    set through [expr {$pin ne "" && $count ? $mean - $pin : ""}]
    lappend table [format "%-14s %8s %6d %8s %8s %8s %10s" $name [ps $pin] $count [ps $low] [ps $high] [ps $mean] [ps $through]]
}
lassign [insertion $reg_flops] count low high mean
lappend table [format "%-14s %8s %6d %8s %8s %8s %10s" "top clk_reg" - $count [ps $low] [ps $high] [ps $mean] -]
if {$count} {
    extremes "top clk_reg" $reg_flops
} else {
    lappend empty "top clk_reg"
}
if {[llength $empty]} {
    judge 0 "no flop found in [join $empty {, }]"
    finish
}
set means [lmap partition $partitions {lindex [insertion [dict get $groups $partition]] 3}]
judge [expr {![llength $unclocked] && ![llength $missing_pins]}] \
    [format "insertion mean %s ps at %d top flops, %s to %s ps in the %d partitions, %d clock pins without an arrival" \
        [ps [lindex [insertion [dict get $groups top]] 3]] [llength [dict get $groups top]] \
        [ps [tcl::mathfunc::min {*}$means]] [ps [tcl::mathfunc::max {*}$means]] [llength $partitions] \
        [expr {[llength $unclocked] + [llength $missing_pins]}]]

# Skew of clk_core over the whole slice, and of clk_reg
set limit 60
set late [skew $core_sinks 2]
set early [skew $core_sinks 1]
lappend table "" [format "clk_core skew over all flops (ps): late %s, early %s, limit %d" [ps $late] [ps $early] $limit]
judge [expr {max($late, $early) <= $limit}] \
    "clk_core skew over all flops [ps $late] ps late, [ps $early] ps early (limit $limit ps)"

set limit 40
set late [skew $reg_flops 2]
set early [skew $reg_flops 1]
lappend table [format "clk_reg skew over the top's flops (ps): late %s, early %s, limit %d" [ps $late] [ps $early] $limit]
judge [expr {max($late, $early) <= $limit}] \
    "clk_reg skew [ps $late] ps late, [ps $early] ps early (limit $limit ps)"

# Offset of the partitions' flops from the top's own
set limit 30
set inside {}
foreach partition $partitions {
    lappend inside {*}[dict get $groups $partition]
}
set offset [expr {[lindex [insertion $inside] 3] - [lindex [insertion [dict get $groups top]] 3]}]
lappend table [format "Partition flops' mean after the top's (ps): %+.1f, limit %d" $offset $limit]
judge [expr {abs($offset) <= $limit}] \
    [format "partition flops' mean arrival %+.1f ps from the top's flops (limit %d ps)" $offset $limit]
finish
