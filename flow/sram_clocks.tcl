# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree above the leaf buffer nearest to
# the pin. The feed is the tree net that brings the pin closest to DCU_SRAM_CLOCK_LEAD before the registers
# of that leaf: an SRAM needs 50 ps of hold on every input, and the early edge also lends that time to its
# read path, which is the longer one.
set block [ord::get_db_block]
set lead $::env(DCU_SRAM_CLOCK_LEAD)
# Sizes of the SRAM's clock buffer; smaller ones would leave the clock pin's edge slower than 60 ps
set sizes {4 6f 8 12f 16f}
set_propagated_clock [all_clocks]

proc dcu_is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# A clock gate between the port and this net
proc dcu_gated {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [dcu_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc dcu_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Ungated leaf buffers of the core tree, with one register clock pin of each
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [dcu_clock_root $output] ne "clk" || [dcu_gated $output]} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [dcu_is_register_clock $iterm]} {
            lappend leaves [list $inst $iterm]
            break
        }
    }
}

foreach entry $::dcu_sram_clocks {
    set name [lindex $entry 0]
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set best 1e18
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            lassign $leaf nearest register_pin
        }
    }

    # The SRAM's buffer, beside the pin on the core side; detailed placement makes it legal
    set suffix [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set clock_net [odb::dbNet_create $block "sram_clock_$suffix"]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "sram_clock_buffer_$suffix"]
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$buffer getMaster] getWidth]))}] $pin_y
    $buffer setPlacementStatus PLACED

    # Walk up from the leaf until the SRAM is clocked at least the lead before the leaf's registers, trying
    # each size of the SRAM's buffer on each net on the way; a tree level is some 40 ps, a size step 5 to 10.
    estimate_parasitics -placement
    set target [expr {[dcu_arrival $register_pin] - $lead}]
    set input [$buffer findITerm A]
    set net [[$nearest findITerm A] getNet]
    set choice ""
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        $input connect $net
        set earliest 1e9
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set arrival [dcu_arrival $pin]
            set earliest [expr {min($earliest, $arrival)}]
            set miss [expr {abs($arrival - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 1]} { set choice [list $net $miss $arrival $size] }
        }
        $input disconnect
        if {$earliest <= $target} break
        set net [[[[dcu_driver $net] getInst] findITerm A] getNet]
    }
    lassign $choice net miss arrival size
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    $input connect $net
    utl::info FLW 21 [format "%s: BUFx%s fed from %s beside %s, %.1f ps against %.1f ps aimed" \
        $name $size [$net getName] [$nearest getName] $arrival $target]
}
estimate_parasitics -placement
