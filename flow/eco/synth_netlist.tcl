# Synthesized netlist with the banned cells replaced

source [file join [file dirname [info script]] settings.tcl]

# Read the kit as synthesis used it, so that the banned cells link
foreach lef $::env(ECO_KIT_LEF) {
    read_lef $lef
}
foreach lib $::env(ECO_KIT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $design

# Replace them as in the layout, and write the netlist that the ECO's
# layout is compared with
replace_banned "synthesized netlist"
file mkdir $eco_build/synth
write_verilog $eco_build/synth/$design.v
