# Layout netlist for simulation, without taps, fill and other cells that have no signal pin
read_db $::env(SCAN_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_NETLIST), [llength $physical] masters without a signal pin left out"
