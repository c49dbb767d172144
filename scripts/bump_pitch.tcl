# Bump pitch of the slice

source [file join [file dirname [info script]] .. flow slice settings.tcl]
set final_dir $::env(FINAL_DIR)
set bump_dir $::env(BUMP_DIR)
set pitches $::env(BUMP_PITCHES)
set partition_power [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
file mkdir $bump_dir

# Supply of the slow Liberty, and the share of it that the slice may lose
set supply 0.63
set drop_limit_pct 1.0
# The bump is a square landing on the M9 straps, the same size at every pitch.
# The analysis default of 70 um would overlap its neighbours below that pitch.
set bump_size $::env(BUMP_SIZE)

# Load the routed slice as the final stage leaves it before its drop estimate
load_clocked_stage $final_dir/$design.odb
read_spef $final_dir/$design.spef
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The supply nets' M9 pins are taken as the sources whatever -source_type says,
# so each bump array is given as a source file instead.

# Write one rail's bumps, a square array of the given pitch centred on the die
# and shifted by the given fraction of a pitch in x and y
proc write_bumps {file pitch shift volts} {
    global die_width die_height bump_size
    set handle [open $file w]
    set count 0
    set first_x [expr {fmod($die_width / 2 + $shift * $pitch, $pitch)}]
    set first_y [expr {fmod($die_height / 2 + $shift * $pitch, $pitch)}]
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        for {set y $first_y} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_size $volts]
            incr count
        }
    }
    close $handle
    return $count
}

# Solve one rail and return its worst drop in percent of the supply and where
# it is, read from the voltage of every cell pin
proc worst_drop {net args} {
    global bump_dir supply
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set csv $bump_dir/$net.voltage.csv
    file delete $csv
    analyze_power_grid -net $net -corner slow -voltage_file $csv {*}$args
    set handle [open $csv]
    gets $handle
    set worst -1.0
    set place ""
    set pins 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set place "$x $y"
        }
    }
    close $handle
    if {$pins == 0} {
        error "no pin voltages for $net in $csv"
    }
    return [list [expr {100.0 * $worst / $supply}] $place]
}

# Sweep the pitches with either current: the top's own cells at the default
# activity, as in the final stage, then with each partition's signed-off power
# added at its pads. Each rail is taken at the worse of two placements of the
# array, centred on the die or half a pitch off it.
set results {}
foreach load {top with_partitions} {
    if {$load eq "with_partitions"} {
        foreach inst [get_cells -filter "ref_name == $partition_master"] {
            set_pdnsim_inst_power -inst [get_full_name $inst] -power $partition_power -corner slow
        }
    }
    foreach net {VDD VSS} {
        lassign [worst_drop $net] pct place
        puts [format "bump-pitch %s %s straps: %.2f%% at %s" $load $net $pct $place]
        dict set results $load straps $net $pct
    }
    foreach pitch $pitches {
        foreach net {VDD VSS} {
            set volts [expr {$net eq "VDD" ? $supply : 0.0}]
            set worst 0.0
            foreach shift {0.0 0.5} {
                set file $bump_dir/$net.$pitch.$shift.vsrc
                set count [write_bumps $file $pitch $shift $volts]
                lassign [worst_drop $net -vsrc $file] pct place
                puts [format "bump-pitch %s %s %s um shift %.1f: %d bumps, %.2f%% at %s" \
                    $load $net $pitch $shift $count $pct $place]
                set worst [expr {max($worst, $pct)}]
            }
            dict set results $load $pitch $net $worst
        }
    }
}

# Print the table, each drop also against the drop with the straps fed along
# their length, and the largest pitch that keeps both rails within the limit
set table [open $bump_dir/bump_pitch.txt w]
foreach handle [list stdout $table] {
    puts $handle [format "%-16s %-7s %7s %7s %9s %9s" current pitch VDD VSS "VDD ratio" "VSS ratio"]
}
foreach load {top with_partitions} {
    set largest ""
    set strap_vdd [dict get $results $load straps VDD]
    set strap_vss [dict get $results $load straps VSS]
    foreach pitch [concat straps $pitches] {
        set vdd [dict get $results $load $pitch VDD]
        set vss [dict get $results $load $pitch VSS]
        set line [format "%-16s %-7s %6.2f%% %6.2f%% %9.3f %9.3f" $load $pitch $vdd $vss \
            [expr {$vdd / $strap_vdd}] [expr {$vss / $strap_vss}]]
        foreach handle [list stdout $table] {
            puts $handle $line
        }
        if {$pitch ne "straps" && max($vdd, $vss) <= $drop_limit_pct
            && ($largest eq "" || $pitch > $largest)} {
            set largest $pitch
        }
    }
    if {$largest eq ""} {
        set verdict "bump-pitch $load: no pitch keeps the drop within $drop_limit_pct%"
    } else {
        set verdict "bump-pitch $load: largest pitch within $drop_limit_pct%: $largest um"
    }
    foreach handle [list stdout $table] {
        puts $handle $verdict
    }
}
close $table
