# Netlist of a placed or routed database

read_db $::env(SCAN_DATABASE)

# Leave out cells without signal pins (taps, fill, decap), which hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST)"
