# SPARE FLOPS
# Spare cells go in after the scan stitch, named with the prefix spare_ and with their inputs on a tie cell.
# A spare flop counts as such only while its clock pin is open or tied: one that a metal change has clocked
# must lie on a chain like any other flop.
proc spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 1 }
    set net [$clock getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    set ties 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr ties
    }
    return [expr {$ties > 0}]
}
