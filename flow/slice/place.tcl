# Placement with timing repair

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/6_global_place.odb

source $results_dir/floorplan.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Repeat each key and hash bus wire in the column channels that it crosses, at
# the height of its partition pin, from the partition outwards. The repeaters
# and their nets are kept from the repairs, which would otherwise take them out
# of paths with slack, or add buffers over a partition that legalization then
# moves into the centre channel, far off the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_x {}
for {set column 1} {$column < $partition_columns} {incr column} {
    lappend channel_x [expr {([lindex $column_x [expr {$column - 1}]] + $partition_width \
        + [lindex $column_x $column]) / 2}]
}
set repeaters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set column [lsearch -exact $column_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![regexp {^(key_|hash_|epoch_swap)} $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set sta_pin [get_pins [$inst getName]/$pin]
        if {[string match hash_* $pin]} {
            set channels [lrange $channel_x $column end]
        } else {
            set channels [lreverse [lrange $channel_x 0 [expr {$column - 1}]]]
        }
        foreach x $channels {
            set name "bus_[$inst getName]_[regsub -all {\W} $pin _]"
            if {[$iterm isInputSignal]} {
                set repeater [insert_buffer -buffer_cell $bus_repeater -load_pins $sta_pin \
                    -location [list $x $y] -buffer_name $name -net_name $name]
                set sta_pin [get_pins [get_full_name $repeater]/A]
            } else {
                set repeater [insert_buffer -buffer_cell $bus_repeater -net [get_nets -of_objects $sta_pin] \
                    -location [list $x $y] -buffer_name $name -net_name $name]
                set sta_pin [get_pins [get_full_name $repeater]/Y]
            }
            lappend repeaters $repeater
        }
    }
}
set bus_nets {}
foreach repeater $repeaters {
    lappend bus_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/A]]
    lappend bus_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
}
set_dont_touch $repeaters
set_dont_touch [lsort -unique $bus_nets]
puts "Bus repeaters: [llength $repeaters], on [llength [lsort -unique $bus_nets]] nets"
estimate_parasitics -placement

# Buffer the ports and repair slew, load and long wires
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
join_groups_by_location
detailed_placement
check_placement

# Repair setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_groups_by_location
detailed_placement
optimize_mirroring
check_placement

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

save_stage 7_place
write_def $results_dir/7_place.def
write_verilog $results_dir/7_place.v
