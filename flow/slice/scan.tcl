# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $results_dir/4_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Replace each plain flop by its scan twin, keeping name, region and connections.
# The scan input stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swaps $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude_pattern $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    incr swapped
}
global_connect
puts "Scan flops: $swapped swapped, [llength $kept] kept plain"
foreach name $kept {
    puts "  plain: $name"
}

save_stage 5_scan
