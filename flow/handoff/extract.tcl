# Parasitics of one routed level

foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give each via layer the resistance of the layer values file, because
# extraction takes a via's resistance from the technology, where the kit
# leaves it at zero
set handle [open $::env(HANDOFF_LAYER_RC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
        puts [format "Via %s: %.1f ohm" $via [expr {$resistance * 1000.0}]]
    }
}
close $handle

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "Wrote $::env(HANDOFF_SPEF)"
