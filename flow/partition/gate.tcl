# Partition gate after global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

set database $build/3_3_scan_stitch.odb
if {[info exists ::env(GATE_DATABASE)]} {
    set database $::env(GATE_DATABASE)
}

set faults {}
set kinds {}
set listed_limit 100

# Print one line a fault, up to a limit for each kind within a check
proc fault {check text {kind ""}} {
    dict incr ::faults $check
    dict incr ::kinds [list $check $kind]
    if {[dict get $::kinds [list $check $kind]] <= $::listed_limit} {
        puts "FAIL: $check: $text"
    }
}

# Print the verdict of one check
proc finish_check {check text} {
    set count 0
    dict for {key number} $::kinds {
        lassign $key kind_check kind
        if {$kind_check ne $check} continue
        incr count $number
        if {$number > $::listed_limit} {
            puts "FAIL: $check: [expr {$number - $::listed_limit}] more of $number $kind not listed"
        }
    }
    set verdict [expr {$count ? "FAIL" : "PASS"}]
    puts "$verdict: $check: $text, [expr {$count == 1 ? "1 fault" : "$count faults"}]"
}

# Read the database at the slow corner
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Checking $database against $sdc_file"

# Read the constraints, keeping their messages
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$status} {
    fault constraints "reading stopped: $message"
}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|keeps nothing|matches nothing} $line]} {
        fault constraints "matches nothing: [string trim $line]"
    }
}
finish_check constraints "objects named in [file tail $sdc_file]"

# List unconstrained ends, ports without delays and unclocked registers
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock} message]
set setup_report [sta::redirect_string_end]
if {$status} {
    fault timing "check_setup failed: $message"
}
set category ""
foreach line [split $setup_report "\n"] {
    if {[regexp {There (?:are|is) [0-9]+ (.*?)\.?$} $line -> category]} {
        continue
    }
    set item [string trim $line]
    if {$item eq ""} continue
    if {$category eq ""} {
        fault timing "unexpected report line: $item"
    } else {
        fault timing "$item ($category)" $category
    }
}
finish_check timing "endpoints, port delays and register clocks"

# Collect the macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
} else {
    set grid 1
    fault macros "the technology sets no manufacturing grid"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fault macros "no macros in the database"
}

# Find the track coordinates of a routing layer across its direction
proc track_set {layer} {
    set track_grid [$::block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        return {}
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set coordinates [$track_grid getGridY]
    } else {
        set coordinates [$track_grid getGridX]
    }
    set tracks {}
    foreach coordinate $coordinates {
        dict set tracks $coordinate 1
    }
    return $tracks
}

# Check each macro
set tracks {}
foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
        fault macros "$name is $status, wanted PLACED or FIRM"
        continue
    }

    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros [format "%s at (%.3f %.3f %.3f %.3f) um lies outside the core" $name \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }

    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fault macros [format "%s at (%.4f %.4f) um is off the %.3f um manufacturing grid" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$grid / double($dbu)}]]
    }

    # Count signal pins off the tracks of their layer. At 1000 units a micron every
    # location is on the 1 nm manufacturing grid, and only this catches a macro
    # moved off the floorplan's snap.
    set off_track 0
    set pins 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        if {![dict exists $tracks [$layer getName]]} {
            dict set tracks [$layer getName] [track_set $layer]
        }
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        incr pins
        if {![dict exists $tracks [$layer getName] $middle]} {
            incr off_track
        }
    }
    if {$off_track} {
        fault macros "$name has $off_track of $pins signal pins off their routing tracks"
    }

    if {![regexp {bank_?([0-9]+)[./].*macro_([ab])$} $name -> bank side]} {
        fault macros "$name has no planned orientation (not u_bank_<b>.u_macro_a or _b)"
    } else {
        set wanted [expr {$side eq "a" ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            fault macros "$name is [$inst getOrient], planned $wanted"
        }
    }
}

# Report each overlapping pair once. Neighbouring banks abut, and a shared edge
# is no overlap.
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macros "[[lindex $macros $first] getName] overlaps [$other getName]"
        }
    }
}
finish_check macros "[llength $macros] macros"

# Check that every supply pin is on a net of its own type
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            fault supplies "$pin ($type) is not connected"
        } elseif {[$net getSigType] ne $type} {
            fault supplies "$pin ($type) is on [$net getName], a [$net getSigType] net"
        }
    }
}
if {$supply_pins == 0} {
    fault supplies "no supply pins in the database"
}
finish_check supplies "$supply_pins supply pins"

# Summarize
set total 0
dict for {check count} $faults {
    incr total $count
}
if {$total} {
    puts "FAIL: gate found [expr {$total == 1 ? "1 fault" : "$total faults"}] ([join [lmap {check count} $faults {string cat "$check $count"}] {, }])"
    exit 1
}
puts "PASS: gate on [file tail $database]"
