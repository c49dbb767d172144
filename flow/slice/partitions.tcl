# Partition and port placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/1_floorplan.odb
source $results_dir/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Place partition p in column p / 2 and row p % 2, the south row mirrored
# so that both rows turn their merge and clock pins to the centre channel
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    if {![regexp {_(\d+)$} [$inst getName] -> index]} {
        error "partition [$inst getName] has no index"
    }
    set column [expr {$index / $partition_rows}]
    set row [expr {$index % $partition_rows}]
    set orient [expr {$row == 0 ? "R0" : "MX"}]
    $inst setOrient $orient
    $inst setLocation [to_dbu [lindex $column_x $column]] [to_dbu [lindex $row_y $row]]
    $inst setPlacementStatus FIRM
    lappend partitions $inst
    puts "[$inst getName]: column $column, row $row, $orient"
}
if {[llength $partitions] != $partition_columns * $partition_rows} {
    error "found [llength $partitions] partitions"
}

# Read a pin order file, one port bit or bus range a line, first pin first
proc read_pin_order {file} {
    set pins {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
            set step [expr {$first > $last ? -1 : 1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$name\[$bit\]"
            }
        } else {
            lappend pins $line
        }
    }
    close $handle
    return $pins
}

# Spread pins evenly over a stretch of one edge, first pin at the start
proc place_pin_list {pins edge layer start end} {
    set count [llength $pins]
    set pitch [expr {($end - $start) / $count}]
    set index 0
    foreach pin $pins {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "pin order names $pin, which is no port"
        }
        set along [expr {$start + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "Placed $count pins on the $edge edge, $layer, [format %.3f $pitch] um apart"
}

# Find the span of a partition's pins on one edge, as placed in the top
proc partition_pin_span {inst pattern} {
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    return [list $low $high]
}

# Keep the ports of each row level with the pins of that row's partitions
set min_pitch [expr {2 * [[[ord::get_db_tech] findLayer $side_pin_layer] getPitch] / double($dbu)}]
foreach {edge pattern} {west key_* east hash_*} {
    foreach row {0 1} half {north south} {
        set inst [$block findInst u_partition_$row]
        lassign [partition_pin_span $inst $pattern] low high
        set pins [read_pin_order $pin_dir/${edge}_$half.txt]
        set needed [expr {[llength $pins] * $min_pitch}]
        if {$high - $low < $needed} {
            set middle [expr {($low + $high) / 2}]
            set low [expr {$middle - $needed / 2}]
            set high [expr {$middle + $needed / 2}]
        }
        place_pin_list [lreverse $pins] $edge $side_pin_layer $low $high
    }
}

# Register port, clocks and resets on the north edge, centred on the centre column channel
set centre_column [expr {$partition_columns / 2}]
set centre_x [expr {([lindex $column_x [expr {$centre_column - 1}]] + $partition_width \
    + [lindex $column_x $centre_column]) / 2}]
set pins [read_pin_order $pin_dir/north.txt]
place_pin_list $pins north $end_pin_layer \
    [expr {$centre_x - $north_pin_span / 2}] [expr {$centre_x + $north_pin_span / 2}]

# Core reset at the west end of the north edge, over the west strip, because its
# synchronizer also pulls key_ready low at once through the ready gates
set pins [read_pin_order $pin_dir/north_west.txt]
place_pin_list $pins north $end_pin_layer 0 $strip_width

# Scan on the south edge, each column's chains in front of that column
set pins [read_pin_order $pin_dir/south.txt]
place_pin_list $pins south $end_pin_layer $strip_width [expr {$die_width - $strip_width}]

set unplaced [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getFirstPinPlacementStatus}] NONE]]
if {$unplaced > 0} {
    error "$unplaced ports have no place in the pin order files"
}

# Label the top's own cells with their planned area: registers by module path,
# and the logic between them by the label that most of its neighbours carry
set labels {}
set free_label none
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict for {group modules} $logic_groups {
        foreach module $modules {
            if {[string match "$module.*" $inst_name] || [string match "$module/*" $inst_name]} {
                dict set labels $inst $group
            }
        }
    }
    if {![dict exists $labels $inst] && [regexp {^u_\w+[./]} $inst_name]} {
        dict set labels $inst $free_label
    }
}
puts "Cells labelled by module path: [dict size $labels]"

# Leave out wide nets (clocks, resets, scan enable), which join unrelated logic
set max_label_fanout 16
for {set pass 0} {$pass < 200} {incr pass} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $labels $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_label_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $labels $neighbour]} {
                    dict incr votes [dict get $labels $neighbour]
                }
            }
        }
        if {[dict size $votes] > 0} {
            dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {[dict size $found] == 0} {
        break
    }
    set labels [dict merge $labels $found]
}
puts "Cells labelled after $pass passes: [dict size $labels]"

# Fence each group in its planned area
proc add_group {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $members {
        $region addInst $inst
    }
    puts "Region $name: [llength $members] instances in {$box}"
}

set south_top [expr {[lindex $row_y 1] + $partition_height}]
set north_bottom [lindex $row_y 0]
set boxes [dict create \
    west_strip [list 0 0 [expr {[lindex $column_x 0] - $partition_halo_x}] $die_height] \
    east_strip [list [expr {[lindex $column_x end] + $partition_width + $partition_halo_x}] 0 $die_width $die_height] \
    centre [list [lindex $column_x 0] [expr {$south_top + $partition_halo_y}] \
        [expr {[lindex $column_x end] + $partition_width}] [expr {$north_bottom - $partition_halo_y}]] \
    register [list [expr {$centre_x - $channel_width / 2 + $partition_halo_x}] [expr {$north_bottom + $partition_height / 2}] \
        [expr {$centre_x + $channel_width / 2 - $partition_halo_x}] $die_height]]
dict for {name modules} $logic_groups {
    set members [lmap {inst label} $labels {if {$label ne $name} continue; set inst}]
    add_group $name [dict get $boxes $name] $members
}

save_stage 2_partitions
