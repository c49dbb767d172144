# Netlist of a placed database

read_db $::env(SCAN_DATABASE)

# Leave out the tap cells, which hold no logic
set taps {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend taps [$master getName]
        }
    }
}

write_verilog -remove_cells $taps $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST)"
