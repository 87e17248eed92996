# TREE INSERTION DELAY
# The specification holds every register and SRAM clock pin between 270 and 350 ps at the slow corner, to match
# the neighbouring blocks' trees, and that holds for pclk as well as clk: the APB neighbour samples our outputs
# 350 ps after the source edge, which a pclk tree of its natural 110 to 120 ps misses at hold by about 125 ps.
# The tree builder takes no latency target, so delay stages go in between each clock port and the root of its
# tree until the registers' mean arrival reaches DCU_CLOCK_LATENCY. The small pclk tree needs many more stages.
set block [ord::get_db_block]
set target $::env(DCU_CLOCK_LATENCY)
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc dcu_mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        # A spare flop's clock pin is tied and carries no clock.
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} continue
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

estimate_parasitics -placement
foreach {clock stage_limit} {clk 8 pclk 16} {
    # A configuration may aim pclk's tree apart from clk's.
    set aim $target
    if {$clock eq "pclk" && [info exists ::env(DCU_PCLK_LATENCY)]} { set aim $::env(DCU_PCLK_LATENCY) }

    # The stages stand just inside the core next to the pin.
    set port [$block findBTerm $clock]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {[$pin xMin] / double($unit)}]
    set y [expr {[$pin yMin] / double($unit)}]
    set x [expr {min(max($x, [$core xMin] / double($unit) + 1.0), [$core xMax] / double($unit) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($unit) + 1.0), [$core yMax] / double($unit) - 1.0)}]
    set location [list $x $y]
    set mean [dcu_mean_register_arrival $clock]
    set stages 0
    while {$mean < $aim - 3 && $stages < $stage_limit} {
        set stage [insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set stage [[ord::get_db_block] findInst [get_full_name $stage]]
        # The stage's size that brings the mean nearest to the aim
        set best ""
        foreach size {2 3 4 6f 8 12f 16f 24} {
            $stage swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set mean [dcu_mean_register_arrival $clock]
            if {$best eq "" || abs($mean - $aim) < abs([lindex $best 1] - $aim)} { set best [list $size $mean] }
        }
        lassign $best size mean
        $stage swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        incr stages
    }
    utl::info FLW 25 [format "%d delay stages ahead of the %s tree, registers' mean arrival %.1f ps (aim %s ps)" \
        $stages $clock $mean $aim]
}
