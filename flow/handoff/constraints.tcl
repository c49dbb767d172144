# Stand-alone constraints of one level and mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC)
set out_sdc $::env(HANDOFF_OUT_SDC)
set_thread_count $::env(HANDOFF_THREADS)

# Load every corner, so that the reference register is the one nearest the
# mean arrival at all three
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(HANDOFF_LIBERTY_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc

# Find each reference to the mean clock arrival and the words it gave
set handle [open $source_sdc]
set text [read $handle]
close $handle
set lines {}
set resolved 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        set words [set ::$name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$name: no reference pin for $clock, is the clock tree built?"
        }
        set pin [get_full_name [lindex $words $at+1]]
        puts "$clock: reference register $pin"
        lappend lines "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        incr resolved
        continue
    }
    lappend lines $line
}
set text [join $lines "\n"]

# The routed layout has its tree, so the clocks are propagated outright
set propagate {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
if {[string first $propagate $text] < 0} {
    error "$source_sdc: no conditional set_propagated_clock to replace"
}
set text [string map [list $propagate {set_propagated_clock [all_clocks]}] $text]

# Refuse anything that still needs a file or procedure from outside
set commands [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*#}] "\n"]
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[regexp "\\m$word\\M" $commands]} {
        error "$source_sdc: '$word' is left in the stand-alone constraints"
    }
}
if {!$resolved} {
    error "$source_sdc: no reference to the mean clock arrival"
}

set handle [open $out_sdc w]
puts $handle "# $level, $mode mode, for the routed layout"
puts $handle "# Written by flow/handoff/constraints.tcl from [file tail [file dirname $source_sdc]]/[file tail $source_sdc]"
puts $handle "# with each port budget's reference register resolved on the extracted layout"
puts $handle ""
puts -nonewline $handle [regsub {^#[^\n]*\n\n?} $text ""]
close $handle
puts "Wrote $out_sdc with $resolved resolved references"
