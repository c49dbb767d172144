# Netlists for the equivalence check

read_db $::env(EQCHECK_DATABASE)
set block [ord::get_db_block]

# Tap cells have no logic and no Liberty model
set taps {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[string match TAPCELL* [$cell getName]]} {
            lappend taps [$cell getName]
        }
    }
}

# Write the netlist as laid out
write_verilog -remove_cells $taps $::env(EQCHECK_NETLIST)
puts "Wrote $::env(EQCHECK_NETLIST)"

# Write a copy without the scan outputs, which the RTL ties to zero
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQCHECK_REMOVE_PORTS) {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    error "no port matches $::env(EQCHECK_REMOVE_PORTS)"
}
write_verilog -remove_cells $taps $::env(EQCHECK_CANDIDATE)
puts "Wrote $::env(EQCHECK_CANDIDATE) without $removed scan output bits"
