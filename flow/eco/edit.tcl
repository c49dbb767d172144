# Banned cell replacement and timing repair

source [file join [file dirname [info script]] settings.tcl]
load_eco $::env(ECO_START)
set block [ord::get_db_block]

# Record the frozen cells and the pins of each net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

set frozen_cells [dict create]
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [cell_state $inst]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_nets [$net getName] [net_pins $net]
    }
}

# Time the frozen layout as extracted with the derived rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_build/frozen.spef
read_spef $eco_build/frozen.spef
read_sdc $level_sdc
report_eco_timing 0_frozen_extracted

# Take out the fill and open the routes for edits
remove_fillers
global_route -start_incremental

# Replace every banned cell
replace_banned "frozen layout"
global_connect

# Legalize with every unchanged frozen cell locked, so that only new and
# resized cells move
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::frozen_cells $name]
                && [dict get $::frozen_cells $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$::level eq "hll_slice"} {
        join_groups_by_location
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize_changed

# Time the replaced cells on global routes
estimate_parasitics -global_routing
read_sdc $level_sdc
report_eco_timing 1_replaced

# Repair slew, load and fanout only where a limit is broken, because the
# repair also buffers nets that meet their limits: 498 buffers on the slice,
# with none broken. The slice's scan enable is left free for the count, so
# that its tree counts.
if {$level eq "hll_slice"} {
    unset_case_analysis [get_ports scan_en]
}
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$level eq "hll_slice"} {
    set_case_analysis 0 [get_ports scan_en]
}
puts "Broken slew, load and fanout limits: $violations"
if {$violations > 0} {
    if {$level eq "hll_slice"} {
        repair_limits
    } else {
        repair_design
    }
}

# Repair setup and hold with the derived cells. Setup repair only sizes up
# and buffers: pin swaps, clones and buffer removal would rewire unchanged
# cells, and sizing down or threshold swaps would change cells on paths that
# meet timing.
set passes {}
if {$setup_passes > 0} {
    set passes [list -max_passes $setup_passes]
}
repair_timing -setup -setup_margin $setup_repair -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_size_down -skip_vt_swap {*}$passes
repair_timing -hold -hold_margin $hold_repair

# Put back the cells that the repair moved without resizing them, since it
# also moves cells off sagging supply rails
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name]} continue
    lassign [dict get $frozen_cells $name] master x y orient
    if {[[$inst getMaster] getName] eq $master && [cell_state $inst] ne [dict get $frozen_cells $name]} {
        $inst setOrient $orient
        $inst setOrigin $x $y
        incr restored
    }
}
puts "Cells put back in their frozen place: $restored"
legalize_changed

# Clear the wires of every net whose pins changed or moved
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name] || [dict get $frozen_cells $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
set cleared 0
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Nets changed: [dict size $changed_nets], wires cleared: $cleared"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $eco_build/reports/1_congestion.rpt
write_db $eco_build/1_edit.odb

estimate_parasitics -global_routing
read_sdc $level_sdc
report_eco_timing 1_edit
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/reports/1_edit.electrical.rpt
