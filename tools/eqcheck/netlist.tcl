read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_PLACED)

# PHYSICAL CELLS
# Taps, fill and decaps have no logic pins. They leave the compared copy, so that eqcheck can be told to drop nothing.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set logic 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set logic 1 }
        }
        if {!$logic} { lappend physical [$master getName] }
    }
}

# SCAN OUTPUTS
# The RTL ties scan_out low and the stitch drives it from the chains, so the compared copy leaves the port out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
