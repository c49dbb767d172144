# Hand-off netlists and abstract of one level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DATABASE)

# Write the routed netlist, and the one with supply pins for LVS
file mkdir $out/verilog
write_verilog $out/verilog/$level.v
write_verilog -include_pwr_gnd $out/verilog/${level}_pg.v

# Write the abstract. The partition's own is the one the slice was built on,
# so it is copied and not written again.
if {$::env(HANDOFF_ABSTRACT)} {
    file mkdir $out/lef
    write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
}

puts "Wrote the netlists[expr {$::env(HANDOFF_ABSTRACT) ? " and abstract" : ""}] of $level"
