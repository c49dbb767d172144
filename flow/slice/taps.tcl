# Row cutting and taps

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/2_partitions.odb

# Cut the rows around the partitions and tap what remains. The rows are short
# in the channels, so end caps are left out to avoid doubling the tap count.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -halo_width_x $partition_halo_x \
    -halo_width_y $partition_halo_y

# Tap every short row piece that the pattern left bare, at its west end, so that
# each piece holds a tap of its own
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_cell]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        continue
    }
    set tap [odb::dbInst_create $block $master "TAP_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "Rows: [llength [$block getRows]], taps added to bare rows: $added"

save_stage 3_taps
