# SCAN CHAINS BY CLOCK LEAF
# A scan link from QN to SI has almost no delay, so any clock skew between its two flops needs hold buffers.
# The chains are stitched again along the built tree, depth first: the flops of one leaf follow each other,
# and sibling leaves follow each other, so that nearly every link joins two flops of the same leaf.
source $::env(DCU_FLOW)/scan_procs.tcl
set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]

# Items below a clock net: flops and the cells that drive further nets, in nearest-neighbour order
proc dcu_tree_order {net x y} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend items [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend items [list branch [[$inst findITerm $output] getNet] $inst]
        }
    }
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            lassign [[lindex $item end] getLocation] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lassign [[lindex $item end] getLocation] x y
        if {[lindex $item 0] eq "flop"} {
            lappend order [lindex $item 1]
        } else {
            lassign [dcu_tree_order [lindex $item 1] $x $y] below x y
            lappend order {*}$below
        }
    }
    return [list $order $x $y]
}

set domains [dcu_scan_domains]
set first_stages [dcu_first_stages $domains]

set chains {}
set ordered [lindex [dcu_tree_order [[$block findBTerm clk] getNet] 0 0] 0]
set count [llength $ordered]
if {$count != [llength [dict get $domains clk]]} {
    utl::error FLW 22 "The clk tree reaches $count of [llength [dict get $domains clk]] scan flops"
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $ordered [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
}
set ordered [lindex [dcu_tree_order [[$block findBTerm pclk] getNet] 0 0] 0]
if {[llength $ordered] != [llength [dict get $domains pclk]]} {
    utl::error FLW 23 "The pclk tree reaches [llength $ordered] of [llength [dict get $domains pclk]] scan flops"
}
lappend chains $ordered

dcu_stitch $chains $first_stages

# Links between two leaves
set crossing 0
foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr crossing }
    }
}
utl::info FLW 24 "$crossing scan links join flops of different clock leaves"
