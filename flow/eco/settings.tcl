# Kit update ECO settings

set level     $::env(ECO_LEVEL)
set eco_build $::env(ECO_BUILD)
set eco_dir   [file dirname [info script]]
set flow_root [file dirname $eco_dir]
file mkdir $eco_build/reports

# Level settings of the frozen flow, with the build folders pointed at the ECO's
if {$level eq "hll_partition"} {
    set ::env(PARTITION_BUILD) $eco_build
    source $flow_root/partition/settings.tcl
    set level_sdc         $::env(ECO_SDC)
    set level_dont_use    $dont_use
    set signal_routing    $signal_layers
    set clock_routing     $clock_layers
    set setup_repair      $setup_margin
    set hold_repair       $hold_margin
    set setup_passes      0
} else {
    set ::env(RESULTS_DIR) $eco_build
    set ::env(REPORTS_DIR) $eco_build/reports
    source $flow_root/slice/settings.tcl
    set level_sdc         $::env(ECO_SDC)
    set level_dont_use    $::env(ECO_DONT_USE)
    set signal_routing    $routing_layers
    set clock_routing     $clock_routing_layers
    set setup_repair      $post_tree_setup_margin
    set hold_repair       $hold_margin

    # One round of setup repair: with more, the slice's repair resized 577
    # cells for one failing endpoint, and with one it resized 5
    set setup_passes      1
}
set design $level

# Derived kit views
set slow_libs   $::env(ECO_SLOW_LIBS)
set fast_libs   $::env(ECO_FAST_LIBS)
set layer_rc    $::env(ECO_LAYER_RC)
set rcx_rules   $::env(ECO_RULES)

# Allowed cells for each banned function: the cell that takes the banned
# cell's inputs, its pins by the banned cell's pin names, and the gate that
# forms the inverted output, with the banned pin on its second input if any.
# Where no cell of the kit matches the input groups, one input pin takes two
# pins of the allowed cell, or the last group moves to the output gate.
set replacements {
    AOI211 {AO211x2 {A1 A1 A2 A2 B B C C} INVx1 {}}
    AOI221 {AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C C} INVx1 {}}
    AOI222 {AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {}}
    AOI311 {AO31x2 {A1 A1 A2 A2 A3 A3 B B} NOR2x1 C}
    AOI321 {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} NOR2x1 C}
    AOI322 {AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {}}
    AOI331 {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1} INVx1 {}}
    AOI332 {AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVx1 {}}
    AOI333 {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {}}
    OAI211 {OA211x2 {A1 A1 A2 A2 B B C C} INVx1 {}}
    OAI221 {OA221x2 {A1 A1 A2 A2 B1 B1 B2 B2 C C} INVx1 {}}
    OAI222 {OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVx1 {}}
    OAI311 {OA31x2 {A1 A1 A2 A2 A3 A3 B1 B1} NAND2x1 C1}
    OAI321 {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C} INVx1 {}}
    OAI322 {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2} INVx1 {}}
    OAI331 {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1} INVx1 {}}
    OAI332 {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVx1 {}}
    OAI333 {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {}}
}

# XOR and XNOR go up one size, with the same pins
set resizes {
    XOR2xp5  XOR2x1
    XNOR2xp5 XNOR2x1
}

# Return the class of a banned master, or an empty string
proc banned_class {master} {
    if {[regexp {^(AOI|OAI)(\d+)x} $master -> kind groups] && [string length $groups] >= 3} {
        return "$kind$groups"
    }
    if {[regexp {^(XN?OR2xp5)_} $master -> kind]} {
        return $kind
    }
    if {[string match *_SL $master] && [regexp {^(DFF|DHL|DLL|SDF|ICG)} $master]} {
        return "SLVT sequential"
    }
    return ""
}

# Find an allowed master in the flavour of the cell that it replaces
proc flavoured_master {base inst} {
    set flavour [lindex [split [[$inst getMaster] getName] _] end]
    set name ${base}_ASAP7_75t_$flavour
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name for [$inst getName]"
    }
    return $master
}

# Replace a banned AOI or OAI by its allowed cell and an output gate. The
# cell keeps the name, place and input nets of the banned one.
set new_cells 0
proc replace_grouped {inst class} {
    set block [ord::get_db_block]
    lassign [dict get $::replacements $class] base pins gate_base gate_pin
    set master [flavoured_master $base $inst]
    set gate_master [flavoured_master $gate_base $inst]
    set name [$inst getName]
    set placed [$inst isPlaced]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    # Create the allowed cell on the banned cell's inputs
    set cell [odb::dbInst_create $block $master $name]
    foreach {pin from} $pins {
        [$cell findITerm $pin] connect [dict get $nets $from]
    }

    # Invert its output onto the banned cell's output net
    incr ::new_cells
    set inner [odb::dbNet_create $block eco_net_$::new_cells]
    [$cell findITerm Y] connect $inner
    set gate [odb::dbInst_create $block $gate_master eco_gate_$::new_cells]
    [$gate findITerm A] connect $inner
    if {$gate_pin ne ""} {
        [$gate findITerm B] connect [dict get $nets $gate_pin]
    }
    [$gate findITerm Y] connect [dict get $nets Y]

    # Place both where the banned cell stood, the gate to its right
    if {$placed} {
        $cell setOrient $orient
        $cell setOrigin $x $y
        $cell setPlacementStatus PLACED
        $gate setOrient $orient
        $gate setOrigin [expr {$x + [$master getWidth]}] $y
        $gate setPlacementStatus PLACED
    }
}

# Replace every banned cell of the design, and print the count by class
proc replace_banned {where} {
    set banned {}
    foreach inst [[ord::get_db_block] getInsts] {
        set class [banned_class [[$inst getMaster] getName]]
        if {$class ne ""} {
            dict lappend banned $class $inst
        }
    }
    puts "Banned cells in the $where"
    set total 0
    dict for {class insts} $banned {
        puts [format "  %-16s %5d" $class [llength $insts]]
        incr total [llength $insts]
    }

    dict for {class insts} $banned {
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {[dict exists $::resizes $class]} {
                $inst swapMaster [flavoured_master [dict get $::resizes $class] $inst]
            } elseif {$class eq "SLVT sequential"} {
                $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-3]_L]
            } else {
                replace_grouped $inst $class
            }
        }
    }
    puts "Replaced $total banned cells, with $::new_cells output gates"
}

# Open a database at the slow and fast corners with the derived views
proc load_eco {database} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::level_sdc
    set_eco_wire_values
    set_dont_use $::level_dont_use
    set_routing_layers -signal $::signal_routing -clock $::clock_routing
    set_thread_count $::env(PNR_THREADS)
}

# Layer values of the kit update. The slice's M8 and M9 keep the small
# resistance of its own flow, since the kit gives them none.
proc set_eco_wire_values {} {
    source $::layer_rc
    if {$::level eq "hll_slice"} {
        set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
        set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
    }
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Report setup and hold at each corner under a stage name
proc report_eco_timing {name} {
    puts "== $name"
    foreach corner {slow fast} {
        foreach {check path} {setup max hold min} {
            puts [format "%-5s %-4s worst %8.1f ps  total %10.1f ps" $check $corner \
                [worst_slack -scene $corner -$path] [total_negative_slack -scene $corner -$path]]
        }
    }
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::eco_build/reports/$name.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $::eco_build/reports/$name.paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $::eco_build/reports/$name.hold.rpt
}
