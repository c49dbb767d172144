# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_stage $build/2_floorplan.odb

# Replace each flop by its scan twin, keeping name and connections
set block [ord::get_db_block]
set swapped 0
set targets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        puts "Keeping [$inst getName] out of the chains"
    } elseif {[info exists scan_twin($master)]} {
        lappend targets $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "Warning: $master [$inst getName] has no scan twin and stays out of the chains"
    }
}
foreach inst $targets {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster $scan_twin([[$inst getMaster] getName])]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "Swapped $swapped flops for their scan twins"

write_db $build/3_1_scan_swap.odb
