# Timing views read back into the timing tool

foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}

# Record each view's cell, its pin bits and its timing arcs
set handle [open $::env(HANDOFF_RESULT) w]
foreach library [get_libs *] {
    foreach cell [get_lib_cells [get_name $library]/*] {
        set bits 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    $members next
                    incr bits
                }
                $members finish
            } else {
                incr bits
            }
        }
        $ports finish
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            incr arcs [llength [$arc_set timing_arcs]]
        }
        set line "liberty [get_name $library] cell [get_name $cell] pins $bits arcs $arcs"
        puts $line
        puts $handle $line
    }
}
close $handle
