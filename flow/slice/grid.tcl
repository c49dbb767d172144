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
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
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
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
