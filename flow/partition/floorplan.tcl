# Partition floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# Read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc_file

# Size the core from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[info exists scan_twin([$master getName])]} {
        set twin [[ord::get_db] findMaster $scan_twin([$master getName])]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $layout_growth)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set row_height 0.270
set core_height [expr {ceil(($final_cells + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Keep a fixed outline where the settings give one
if {[info exists fixed_die_height]} {
    set die_height $fixed_die_height
    set core_height [expr {$die_height - 2 * $core_margin}]
}
puts [format "Cells %.1f um2, scan adds %.1f, macros %.1f; planned cells %.1f um2" \
    $cell_area $scan_growth $macro_area $final_cells]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the macro pairs along the north edge
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set row_start [expr {$core_margin + ($core_width - 4 * $pair_width) / 2}]
set row_start [expr {round($row_start / 0.054) * 0.054}]
# M4 pins sit 0.060 um above a multiple of 0.048, so this keeps them on track
set macro_y [expr {floor(($die_height - $core_margin - $macro_height) / 0.048) * 0.048}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {macro_([ab])} $name -> set]} {
        error "cannot tell bank and set of macro $name"
    }
    set x [expr {$row_start + $bank * $pair_width}]
    # A faces east towards its partner, B keeps its pins on the west side
    if {$set eq "a"} {
        place_macro -macro_name $name -location [list $x $macro_y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$x + $macro_width + $pair_channel}] $macro_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "expected 8 macros of $macro_master, found $placed"
}

# Cut rows round the macros and add taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width 2.0

# Place pins from the pin order files
proc place_edge_pins {file edge layer first last} {
    global die_width die_height pin_depth
    set names {}
    set fixed {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] == 2} {
            dict set fixed [lindex $line 0] [lindex $line 1]
        } else {
            lappend names $line
        }
    }
    close $handle

    # Spread the free pins over the span, clear of the fixed ones
    set segments [list [list $first $last]]
    dict for {name offset} $fixed {
        set next {}
        foreach segment $segments {
            lassign $segment low high
            if {$offset > $low && $offset < $high} {
                lappend next [list $low [expr {$offset - 1.0}]] [list [expr {$offset + 1.0}] $high]
            } else {
                lappend next $segment
            }
        }
        set segments $next
    }
    set length 0.0
    foreach segment $segments {
        set length [expr {$length + [lindex $segment 1] - [lindex $segment 0]}]
    }
    set step [expr {$length / [llength $names]}]
    set offsets {}
    set position [expr {$step / 2}]
    foreach name $names {
        set walked $position
        foreach segment $segments {
            lassign $segment low high
            if {$walked <= $high - $low} {
                lappend offsets [expr {$low + $walked}]
                break
            }
            set walked [expr {$walked - ($high - $low)}]
        }
        set position [expr {$position + $step}]
    }
    dict for {name offset} $fixed {
        lappend names $name
        lappend offsets $offset
    }

    foreach name $names offset $offsets {
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $offset]; set size [list $pin_depth 0.024] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $offset]; set size [list $pin_depth 0.024] }
            south { set location [list $offset [expr {$pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts "Placed [llength $names] pins on the $edge edge"
}

set pin_top [expr {$macro_y - 2.0}]
place_edge_pins $flow_dir/pins/west.txt west M4 3.0 $pin_top
place_edge_pins $flow_dir/pins/east.txt east M4 3.0 $pin_top
place_edge_pins $flow_dir/pins/south.txt south M5 3.0 [expr {$die_width - 3.0}]

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.5 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' M4 rails join the core's M5 straps that pass over them
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Cut the supply pins down to pads where the slice's M8 straps cross the M5
# straps. The pads sit symmetrically about the middle of the die, VDD on the
# middle and VSS half a pitch away, so that both the R0 and the MX copy meet the
# slice's grid. The straps stay whole, and only the pads are pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {$die_height / 2.0}]
foreach {net phase} {VDD 0.0 VSS 0.5} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set pads 0
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        lassign $strap layer x_min y_min x_max y_max
        for {set step -10} {$step <= 10} {incr step} {
            set centre [expr {$middle + ($step + $phase) * $supply_pad_pitch}]
            set low [expr {round(($centre - $supply_pad_height / 2.0) * $dbu)}]
            set high [expr {round(($centre + $supply_pad_height / 2.0) * $dbu)}]
            if {$low >= $y_min && $high <= $y_max} {
                odb::dbBox_create $bpin $layer $x_min $low $x_max $high
                incr pads
            }
        }
    }
    $bpin setPlacementStatus FIRM
    puts "$net: $pads pads on [llength $straps] straps"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area

write_db $build/2_floorplan.odb
