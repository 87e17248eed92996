# CLOCK GATES IN LVT
# The clock gate wrapper names the RVT cell; the tree's own cells are all LVT, so the gates follow.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regsub {^(ICGx[0-9]+_ASAP7_75t)_(R|SL)$} [[$inst getMaster] getName] {\1_L} lvt]} {
        $inst swapMaster [[ord::get_db] findMaster $lvt]
    }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, clocked apart from their controllers' registers.
# Their clock pins are taken off here and hung on the register tree next to their controllers afterwards.
set ::dcu_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::dcu_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 20 "[llength $::dcu_sram_clocks] SRAM clock pins taken off the tree"
