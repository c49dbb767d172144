# Partition layout settings

set design    hll_partition
set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(PARTITION_BUILD)
set sdc_file  $::env(PARTITION_SDC)
set flow_dir  [file dirname [info script]]

# Kit views
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef    $platform/lef/$macro_master.lef
set macro_lib    $platform/lib/NLDM/$macro_master.lib

proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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

# Open a saved stage at the slow corner with the constraints
proc load_stage {database} {
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    read_db $database
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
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
    report_design_area
    report_checks -path_delay max -group_path_count 10 -format end > $::build/reports/$name.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::build/reports/$name.paths.rpt
    report_design_area > $::build/reports/$name.area.rpt

    # Threshold mix of the logic cells; taps and macros are left out
    set count {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        dict incr count [lindex [split [$master getName] _] end]
        incr cells
    }
    dict for {vt number} $count {
        puts [format "cells %-2s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
    }
}
