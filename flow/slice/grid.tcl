# Power grid

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/3_taps.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps for the top's own rows, M8 and M9 over everything
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $channel_strap_width -pitch $channel_strap_pitch \
    -offset [expr {$channel_strap_pitch / 2}]
# Put every M8 VDD strap over a row of the partitions' VDD pads and every VSS
# strap half a pitch away, over their VSS pads. The pitch is the pads' own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_centres {}
foreach mterm [[[$block findInst u_partition_0] getMaster] getMTerms] {
    if {[$mterm getName] ne "VDD"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pad_centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set pad_centres [lsort -integer -unique $pad_centres]
if {[llength $pad_centres] < 2} {
    error "the partition has [llength $pad_centres] VDD pad rows, so the M8 pitch cannot be taken from it"
}
set pad_pitch [expr {([lindex $pad_centres 1] - [lindex $pad_centres 0]) / double($dbu)}]
set m8_spacing [expr {$pad_pitch / 2 - $upper_strap_width}]
set first_box [[$block findInst u_partition_0] getBBox]
set middle [expr {([$first_box yMin] + [$first_box yMax]) / 2.0 / $dbu}]
set m8_offset [expr {fmod($middle - $pad_pitch / 2 + 100 * $pad_pitch, $pad_pitch)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    set phase [expr {fmod(abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $middle) + 1e-4, $pad_pitch)}]
    if {$phase > 2e-4} {
        error "[$inst getName] is [format %.4f $phase] um off the M8 grid of pitch $pad_pitch um"
    }
}
puts [format "M8 straps every %.3f um, VSS centred at %.3f um, VDD half a pitch above" $pad_pitch $m8_offset]
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $m8_spacing \
    -pitch $pad_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Space the V6 cuts of the stack and the V8 cuts wider than the default array,
# which breaks the kit's cut spacing rules on those layers. Stacks from M5 to
# M8 take two rows of cuts, not the strap's full width, because their M6 pads
# would otherwise close the only horizontal layer that the buses have over the
# partitions.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Stacked vias from M8 down to the supply pins of every partition
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
    -halo [list $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows $pad_cut_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
