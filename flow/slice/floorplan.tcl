# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_sdc $::env(SDC_FILE)
set_wire_values

# Size the die from the partition outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# Snap to a grid, upwards or to the nearest point
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Columns from west to east, the strip and then a channel apart
set column_x [list [snap_up $strip_width $partition_grid_x]]
for {set column 1} {$column < $partition_columns} {incr column} {
    lappend column_x [snap_near [expr {[lindex $column_x end] + $partition_width + $channel_width}] $partition_grid_x]
}
set die_width [snap_up [expr {[lindex $column_x end] + $partition_width + $strip_width}] $partition_grid_x]

# Find the height of a west pin of the partition, to keep its pins on the top's
# M4 tracks in either orientation
set track_pitch 0.048
set track_offset 0.012
set pin_y {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 && [[$box getTechLayer] getName] eq "M4"} {
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
}

# Lift a row origin by whole rows until the pins fall on tracks
proc aligned_row {start orient} {
    global partition_height pin_y row_height track_pitch track_offset
    set origin [snap_up $start $row_height]
    if {$pin_y eq ""} {
        return $origin
    }
    for {set step 0} {$step < 16} {incr step} {
        set y [expr {$orient eq "R0" ? $origin + $pin_y : $origin + $partition_height - $pin_y}]
        if {fmod($y - $track_offset + 1e-6, $track_pitch) < 2e-6} {
            return $origin
        }
        set origin [expr {$origin + $row_height}]
    }
    return [snap_up $start $row_height]
}

set south_y [aligned_row $edge_margin MX]
set north_y [aligned_row [expr {$south_y + $partition_height + $channel_width}] R0]
set die_height [snap_up [expr {$north_y + $partition_height + $edge_margin}] $row_height]

puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um" \
    $partition_width $partition_height $die_width $die_height]
puts "Column origins $column_x, row origins $south_y (south) $north_y (north)"

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Keep the partition grid for the next stages
set floorplan [open $results_dir/floorplan.tcl w]
puts $floorplan "set partition_width $partition_width"
puts $floorplan "set partition_height $partition_height"
puts $floorplan "set column_x {$column_x}"
puts $floorplan "set row_y {$north_y $south_y}"
puts $floorplan "set die_width $die_width"
puts $floorplan "set die_height $die_height"
close $floorplan

save_stage 1_floorplan
