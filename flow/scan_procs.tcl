# SCAN CHAIN HELPERS
# Shared by the stitch after global placement and the restitch after the clock tree.

proc dcu_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc dcu_clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [dcu_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} { return "" }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc dcu_output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    }
    return [$iterm getNet]
}

proc dcu_new_buffer {name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A synchronizer's first stage samples a flop of the other clock through a few gates at most (its reset)
proc dcu_crosses {inst clock} {
    set pending [list [[$inst findITerm D] getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {$net eq "NULL"} continue
        set driver [dcu_driver $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            if {[dcu_clock_root [[$source findITerm CLK] getNet]] ne $clock} { return 1 }
        } elseif {$depth < 4 && ![[$source getMaster] isBlock]} {
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] [expr {$depth + 1}] }
            }
        }
    }
    return 0
}

# Scan flops of each clock, and the synchronizer first stages among them. Where DCU_SCAN_SKIP_SPARES is 1, a
# spare flop whose clock pin is tied stays off the chains.
proc dcu_scan_domains {} {
    set domains [dict create clk {} pclk {}]
    set skip_spares [expr {[info exists ::env(DCU_SCAN_SKIP_SPARES)] && $::env(DCU_SCAN_SKIP_SPARES)}]
    set skipped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$skip_spares && [string match spare_* [$inst getName]] && [dcu_tied [[$inst findITerm CLK] getNet]]} {
            incr skipped
            continue
        }
        set root [dcu_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} { utl::error FLW 5 "[$inst getName] is clocked from '$root', not clk or pclk" }
        dict lappend domains $root $inst
    }
    if {$skip_spares} { utl::info FLW 26 "$skipped spare flops with a tied clock pin stay off the chains" }
    return $domains
}

# A net driven by a tie cell
proc dcu_tied {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [dcu_driver $net]
    return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc dcu_first_stages {domains} {
    set first_stages {}
    foreach {clock flops} $domains {
        foreach inst $flops {
            if {[dcu_crosses $inst $clock]} { dict set first_stages $inst 1 }
        }
    }
    utl::info FLW 10 "[dict size $first_stages] flops sample the other clock"
    return $first_stages
}

# Connects each chain from scan_in to scan_out in the order given. No chain ends on a synchronizer's first
# stage. The scan output port takes the chain's last flop through a buffer, which is moved to that flop.
proc dcu_stitch {chains first_stages} {
    set block [ord::get_db_block]
    set chain 0
    foreach flops $chains {
        set last [expr {[llength $flops] - 1}]
        while {$last > 0 && [dict exists $first_stages [lindex $flops $last]]} { incr last -1 }
        if {[dict exists $first_stages [lindex $flops $last]]} { utl::error FLW 6 "Chain $chain holds only synchronizer first stages" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $flops {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [dcu_output_net $inst]
        }

        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [dcu_driver $port_net]
        lassign [[lindex $flops end] getLocation] x y
        if {$driver ne "" && [[$driver getInst] getName] eq "scan_out_buffer_$chain"} {
            set buffer [$driver getInst]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $previous
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            if {$driver ne ""} { $driver disconnect }
            dcu_new_buffer "scan_out_buffer_$chain" $previous $port_net $x $y
        }
        utl::info FLW 7 "Chain $chain: [llength $flops] flops, ends at [[lindex $flops end] getName]"
        incr chain
    }
}
