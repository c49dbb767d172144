# Partition layout settings

set design    hll_partition
set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(PARTITION_BUILD)
set sdc_file  $::env(PARTITION_SDC)
set flow_dir  [file dirname [info script]]

# Kit views. The fast grade takes the kit update's derived views, whose SLVT
# sequential files hold no cell and are not read.
set kit_dir $platform
set lib_dir $platform/lib/NLDM
set sequential_vts {LVT RVT SLVT}
if {[info exists ::env(PARTITION_KIT_VIEWS)] && $::env(PARTITION_KIT_VIEWS) ne ""} {
    set kit_dir $::env(PARTITION_KIT_VIEWS)
    set lib_dir $kit_dir/lib
    set sequential_vts {LVT RVT}
}
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set layer_rc   $kit_dir/setRC.tcl
set rcx_rules  $kit_dir/rcx_patterns.rules
set macro_master fakeregfile_128x64
set macro_lef    $platform/lef/$macro_master.lef
set macro_lib    $platform/lib/NLDM/$macro_master.lib

proc corner_libs {corner} {
    set dir $::lib_dir
    set libs {}
    foreach vt {LVT RVT SLVT} {
        if {$vt in $::sequential_vts} {
            lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach group {SIMPLE AO OA} {
            lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    lappend libs $::macro_lib
    return $libs
}

# Cells barred in every step
set handle [open $flow_dir/dont_use.txt]
set dont_use {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend dont_use $line
    }
}
close $handle

# Repairs take no weak sizes: a delay cell chosen as a repeater on the merge
# read path cost 230 ps once the wire was routed
lappend dont_use *xp*_ASAP7* *x1p*_ASAP7*

# Floorplan
set site           asap7sc7p5t
set die_width      104.0
set core_margin    1.08
set utilization    0.54
set layout_growth  0.12
set pair_channel   8.0
set macro_halo     1.0
set tap_cell       TAPCELL_ASAP7_75t_L
set tap_distance   25.0
set pin_depth      0.3

# Supply pads on the M5 straps, one slice M8 strap wide. The pitch is a tenth of
# the distance between the slice's two partition rows, so that one M8 grid
# meets the pads of both rows.
set supply_pad_pitch  11.07
set supply_pad_height 1.6

# Routing
set signal_layers  M2-M5
set clock_layers   M4-M5

# Scan
set scan_chains        4
set scan_max_flops     1000
set scan_clock         clk_core
# Instance patterns kept out of the chains: first stages of data synchronizers
set scan_exclude       {}
array set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement: one free site either side of each cell eases pin access
set place_density  0.62
set place_padding  1

# Clock tree in LVT. Its wires are estimated on M5, where the trunks are
# routed, because the platform's clock wire value has 2.7 times M5's resistance.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_wire_layer   M5

# Repair after the tree, at both corners. Hold is padded to 10 ps, because
# flat timing at the slice reads hold inside a block up to 6 ps worse than the
# block alone, and the macros' 50 ps hold comes from a typical view only.
set timing_corners     {slow SS fast FF}
set setup_margin       5
set hold_margin        10

# Fill: the filler next to a cell must share its threshold implant
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Settings of the fast grade, which override those above
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "release"}]
if {$grade eq "fast"} {
    source $flow_dir/fast.tcl
}

# Open a saved stage at the slow corner with the constraints
proc load_stage {database} {
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    read_db $database
    read_sdc $::sdc_file
    source $::layer_rc
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_thread_count $::env(PNR_THREADS)
}

# Report slack, area and utilization under a stage name
proc report_stage {name} {
    file mkdir $::build/reports
    puts "== $name"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_checks -path_delay max -group_path_count 10 -format end > $::build/reports/$name.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::build/reports/$name.paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::build/reports/$name.hold.rpt
    report_design_area > $::build/reports/$name.area.rpt

    # Threshold mix of the logic cells; taps, fillers and macros are left out
    set count {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
        dict incr count [lindex [split [$master getName] _] end]
        incr cells
    }
    dict for {vt number} $count {
        puts [format "cells %-2s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
    }
}

# Open a saved stage at the slow and fast corners, with the clocks propagated
proc load_corners {database} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {corner kit_corner} $::timing_corners {
        foreach lib [corner_libs $kit_corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    source $::layer_rc
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_thread_count $::env(PNR_THREADS)
}

# Clock latency at the flops and at the macros' clock pins, at one corner
proc clock_latency {{corner ""}} {
    set options {}
    if {$corner ne ""} {
        set options [list -scene $corner]
    }
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master"] -filter "name =~ *clk"]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne $::macro_master && ![string match ICG* $cell]} {
            lappend pins $pin
        }
    }
    set found {flops {} macros {}}
    foreach pin $pins {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master ? "macros" : "flops"}]
        set text [sta::redirect_string_begin; report_arrival {*}$options -digits 3 $pin; sta::redirect_string_end]
        if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict lappend found $kind [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Print minimum, maximum and mean of a list of latencies
proc latency_line {name values} {
    if {![llength $values]} {
        return [format "%-8s none" $name]
    }
    set sum [tcl::mathop::+ {*}$values]
    format "%-8s %5d %8.1f %8.1f %8.1f" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}
