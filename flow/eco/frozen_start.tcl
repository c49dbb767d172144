# Frozen layout as an OpenROAD database

# Read the routed DEF with the kit's LEF, which still has the banned cells
foreach lef $::env(FROZEN_LEF) {
    read_lef $lef
}
read_def $::env(FROZEN_DEF)
write_db $::env(FROZEN_DATABASE)
puts "Wrote $::env(FROZEN_DATABASE): [llength [[ord::get_db_block] getInsts]] instances"
