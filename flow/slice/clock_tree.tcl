# Clock tree

source [file join [file dirname [info script]] settings.tcl]

# Give each partition clock pin the mean insertion delay of the partition's
# registers as its sink delay. The tree builder takes a block's sink delay
# from the clock tree path arcs of its Liberty view, which hold the latest
# register with the late derate (about 150 ps at SS, against a mean of about
# 130), so this session reads copies of the views with those arcs set to the
# mean. Other arcs are unchanged, and later stages read the views themselves.
proc sink_delay_view {view corner} {
    set delay [partition_insertion $corner]
    if {$::partition_sink_margin != 0} {
        set delay [expr {$delay + $::partition_sink_margin}]
    }
    set handle [open $view]
    set lines [split [read $handle] "\n"]
    close $handle
    set tables 0
    set pending 0
    set out {}
    foreach line $lines {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
            set pending 2
        } elseif {$pending > 0 && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lrepeat [llength [split $numbers ,]] $delay] ,]
            set line "$head$numbers$tail"
            incr pending -1
            incr tables
        }
        lappend out $line
    }
    if {$tables == 0 || $pending != 0} {
        error "no complete clock tree path arcs in $view"
    }
    set copy $::results_dir/[file rootname [file tail $view]]_sink_delay.lib
    set handle [open $copy w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "Sink delay of $::partition_master at $corner: $delay ps, in $tables tables of [file tail $copy]"
    return $copy
}

# Read the copies in place of the views
foreach variable {SLOW_LIB_FILES FAST_LIB_FILES} corner {SS FF} {
    set libs {}
    foreach lib $::env($variable) {
        if {[string match "${partition_master}_*.lib" [file tail $lib]]} {
            set lib [sink_delay_view $lib $corner]
        }
        lappend libs $lib
    }
    set ::env($variable) $libs
}

load_stage $results_dir/7_place.odb
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $::env(PNR_THREADS)

# Drop the placement groups, which have served their purpose. The tree builder
# keeps its buffers out of every group's area, and with the groups in place the
# leaves of the strips stood in the channels, with up to 150 um of wire and
# 196 ps of slew at the registers.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Delay the top's own flops by one more leaf stage. The builder lands them
# about 20 ps ahead of the partitions' registers at SS, and routing adds about
# 8 ps more, while the partition pins' sink delay is met. Each leaf buffer
# gets a twin between it and its flops, and clock gates and partition pins stay
# on the leaf itself, so the flops behind a gate are delayed once. The ingress
# flops keep the early clock: their key inputs have no hold budget, so every
# ps of their clock costs hold buffers on each of the 1,040 key bits.
set leaves {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    if {[string match u_ingress.* [get_full_name $cell]]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set delayed_leaves 0
set delayed_flops 0
dict for {net pins} $leaves {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    set buffer [get_property [get_cells -of_objects $driver] ref_name]
    if {$buffer ni $clock_buffers} continue
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clkdelay -net_name clkdelay
    incr delayed_leaves
    incr delayed_flops [llength $pins]
}
puts "Delayed $delayed_flops flops on $delayed_leaves leaves by one buffer"
detailed_placement
check_placement

# Read the constraints again with the tree built, on estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Report the tree
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} kit_corner {SS FF} {
    report_clock_balance $corner [partition_insertion $kit_corner]
}
report_stage 8_clock_tree

save_stage 8_clock_tree
