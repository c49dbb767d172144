# Abstracts read back into the layout tool

foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}

# Record the size, pins, supply pins and obstructions of each level
set handle [open $::env(HANDOFF_RESULT) w]
foreach name {hll_partition hll_slice} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name in the abstracts"
    }
    set signal 0
    set supply {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply "[$mterm getName]:[$mterm getSigType]:[llength [[lindex [$mterm getMPins] 0] getGeometry]]"
        } else {
            incr signal
        }
    }
    set line [format "master %s size %.3f %.3f signal %d supply %s obstructions %d" $name \
        [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
        [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
        $signal [join [lsort $supply] ,] [llength [$master getObstructions]]]
    puts $line
    puts $handle $line
}
close $handle
