# CORE RESET SYNCHRONIZER AT THE PIN
# rst_n enters at mid-height on the west edge. In shift mode it passes the synchronizer's test multiplexer at
# once and gates the head and media outputs on the east edge within one clk period less their budgets, so the
# synchronizer, its multiplexer and the port's inverter stand next to the pin, and the reset tree starts there
# (T5 had them 100 um east of the pin and missed that bound by 44.6 ps in shift mode).
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set x [expr {[$core xMin] + 2 * $unit}]
set y [$pin_box yMin]

# The port's input buffer keeps its place at the pin and is held, since with its loads beside it repair
# would remove it and leave the port on logic with no buffer (T6 failed sign-off's port buffer check so).
set cells {}
set port_buffers {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match core_reset_apb.* [$inst getName]]} continue
    lappend port_buffers $inst
    lappend cells $inst
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![string match core_reset_apb.* [[$load getInst] getName]]} { lappend cells [$load getInst] }
        }
    }
}
foreach stage {core_reset.stage1 core_reset.stage2} {
    foreach inst [$block getInsts] {
        if {![string match "${stage}\$*" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] { lappend cells [$load getInst] }
        }
    }
}

set moved 0
foreach inst [lsort -unique $cells] {
    if {[$inst isFixed]} continue
    $inst setLocation $x $y
    incr moved
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }
utl::info FLW 92 "$moved cells of the core reset synchronizer moved next to the rst_n pin, [llength $port_buffers] port buffer held"
