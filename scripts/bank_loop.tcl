# Bank loop timing by macro

# Reads a partition's routed netlist and parasitics of one corner with its
# functional constraints, and reports for every macro the worst path into its
# write data, write mask and write address pins, where it starts, the mean
# clock arrival at the macro's write and read clock pins, and the hold
# buffers on the path.
set report $::env(BANK_REPORT)
file mkdir [file dirname $report]
foreach library $::env(BANK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(BANK_NETLIST)
link_design hll_partition
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(BANK_ROOT)
source $::env(BANK_SDC)
cd $run_dir
set_propagated_clock [all_clocks]

# Mean of the early and late arrival of clk_core at a pin
proc arrival {pin} {
    set text [sta::redirect_string_begin; report_arrival -digits 1 $pin; sta::redirect_string_end]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

set side $::env(BANK_SIDE)
set channel [open $report w]
puts $channel [format "%-20s %-9s %8s %8s %8s %5s  %s" macro pins slack wclk rclk holds startpoint]
set found 0
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    foreach pins {wdata_in wmask_in waddr_in} {
        set text [sta::redirect_string_begin
            report_checks -path_delay $side -to [get_pins $macro/$pins*] -digits 1
            sta::redirect_string_end]
        if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
            error "no $side path into $macro/$pins"
        }

        # Count each hold buffer once, by its output pin
        set holds [regexp -all {\mhold[0-9]+/Y\M} $text]
        puts $channel [format "%-20s %-9s %8.1f %8.1f %8.1f %5d  %s" $macro $pins $slack \
            [arrival $macro/wclk] [arrival $macro/rclk] $holds $start]
        incr found
    }
}
close $channel
puts "bank loop: $found macro pin groups at $::env(BANK_CORNER), in $report"
exit [expr {$found == 24 ? 0 : 1}]
