set corner $::env(DCU_CORNER)
set mode [expr {[info exists ::env(DCU_MODE)] ? $::env(DCU_MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND LAYOUT
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)

# CONSTRAINTS AND PARASITICS
# The port delays refer to the register nearest the mean clock arrival, which is chosen from the extracted
# arrivals, so the parasitics are read before the constraints. They are read again after them, because a load
# that the constraints set is timed wrongly until then.
read_spef $::env(DCU_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dcu_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(DCU_SPEF)

proc ps {seconds} { sta::time_sta_ui $seconds }

# PATH TABLE
# A path's points start at the register's output or the input port, so the start time (launch) holds the
# clock latency and clock to output, or the input delay. The step from an input port to its first pin is the
# driving cell that the constraints give the port, and goes into the start time too. Cell arcs end on a
# cell's output pin and net arcs on an input pin or an output port.
proc path_row {end} {
    set points [get_property $end points]
    set launch [get_property [lindex $points 0] arrival]
    set from_port [[get_property [lindex $points 0] pin] is_top_level_port]
    set previous $launch
    set levels 0
    set cell 0.0
    set wire 0.0
    set index 0
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$index == 1 && $from_port} {
            set launch $arrival
        } elseif {$index > 0} {
            set delay [expr {$arrival - $previous}]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $delay}]
                incr levels
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous $arrival
        incr index
    }
    list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        $levels $cell $wire $launch $previous [ps [$end slack]]
}

proc worst_paths {delay count} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] < $count} { error "only [llength $ends] $delay paths found" }
    lrange $ends 0 [expr {$count - 1}]
}

proc path_table {title delay} {
    puts "\n$title"
    puts [format "%-3s %-44s %-54s %6s %8s %8s %8s %8s %8s" # startpoint endpoint levels cell wire launch arrival slack]
    set rank 0
    set ends {}
    foreach end [worst_paths $delay 5] {
        lassign [path_row $end] start endpoint levels cell wire launch arrival slack
        puts [format "%-3d %-44s %-54s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" [incr rank] $start $endpoint $levels $cell $wire $launch $arrival $slack]
        lappend ends [get_property $end startpoint] [get_property $end endpoint]
    }
    return $ends
}

puts "MODE $mode CORNER $corner"
puts "DEF $::env(DCU_DEF)"
puts "SPEF $::env(DCU_SPEF)"
puts [format "worst setup slack %.4f ns, worst hold slack %.4f ns" \
    [expr {[ps [sta::worst_slack_cmd max]] / 1000.0}] [expr {[ps [sta::worst_slack_cmd min]] / 1000.0}]]
puts "(times in ps; launch is the start time, with clock latency, clock to output, input delay and driving cell, and arrival the end's)"
set setup_ends [path_table "WORST SETUP PATHS, $mode $corner" max]
set hold_ends [path_table "WORST HOLD PATHS, $mode $corner" min]

# FULL PATHS
puts "\nFULL PATHS"
foreach {delay ends} [list max $setup_ends min $hold_ends] {
    foreach {start end} $ends {
        set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
        report_checks -path_delay $delay $from $start -to $end -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
    }
}

# INSERTION DELAY OF CLK
# The nominal late arrival from the clock port at every flop, clock gate and SRAM clock pin of clk, as the clock
# tree review measures it. The specification's window of 270 to 350 ps holds at SS.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sinks [dict create flop {} gate {} sram {}]
set midway [dict create flop {} gate {} sram {}]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        set kind gate
    } elseif {[string match fakeram* $master]} {
        set kind sram
    } elseif {[get_property $pin is_register_clock]} {
        set kind flop
    } else {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no arrival at [get_full_name $pin]" }
    dict lappend sinks $kind $late
    dict lappend midway $kind [expr {($late + $early) / 2.0}]
}

proc percentile {sorted fraction} {
    set rank [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    lindex $sorted [expr {max(0, $rank)}]
}

proc spread {label values} {
    set values [lsort -real $values]
    set line [format "%-14s pins %5d " $label [llength $values]]
    foreach {name fraction} {min 0 1% 0.01 5% 0.05 25% 0.25 50% 0.50 75% 0.75 95% 0.95 99% 0.99 max 1.0} {
        append line [format " %s %.1f" $name [percentile $values $fraction]]
    }
    puts $line
    set line [format "%-14s mean %.1f, spread %.1f" "" \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
    if {$::corner eq "SS"} {
        set below [llength [lmap value $values { if {$value >= 270} continue; set value }]]
        set above [llength [lmap value $values { if {$value <= 350} continue; set value }]]
        append line [format ", %d below 270 ps, %d above 350 ps" $below $above]
    }
    puts $line
}

puts "\nCLK INSERTION DELAY, $mode $corner, nominal late arrival (ps)"
foreach kind {flop gate sram} {
    set values [lsort -real [dict get $sinks $kind]]
    if {![llength $values]} { error "no $kind clock pins of clk found" }
    set middle [lsort -real [dict get $midway $kind]]
    puts [format "%-5s pins %5d  %6.1f .. %6.1f  (midway between early and late %6.1f .. %6.1f)" $kind [llength $values] \
        [lindex $values 0] [lindex $values end] [lindex $middle 0] [lindex $middle end]]
}
# The clock gates sit a few stages up the tree, so the window binds the flops and SRAMs only.
set all [lsort -real [concat {*}[dict values $sinks]]]
spread "all sinks" $all
spread "flops, SRAMs" [concat [dict get $sinks flop] [dict get $sinks sram]]

# Histogram in 10 ps bins, all sinks and the clock gates among them
set bins [dict create]
set gate_bins [dict create]
foreach value $all { dict incr bins [expr {int(floor($value / 10.0)) * 10}] }
foreach value [dict get $sinks gate] { dict incr gate_bins [expr {int(floor($value / 10.0)) * 10}] }
set largest [tcl::mathfunc::max {*}[dict values $bins]]
set first [expr {min(260, int(floor([lindex $all 0] / 10.0)) * 10)}]
set last [expr {max(350, int(floor([lindex $all end] / 10.0)) * 10)}]
puts [format "%-9s %6s %6s %-7s" bin(ps) sinks gates window]
for {set bin $first} {$bin <= $last} {incr bin 10} {
    set number [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    set gates [expr {[dict exists $gate_bins $bin] ? [dict get $gate_bins $bin] : 0}]
    set bar [string repeat # [expr {int(ceil(50.0 * $number / $largest))}]]
    set mark [expr {$corner ne "SS" ? "" : $bin < 270 || $bin >= 350 ? "outside" : "inside"}]
    puts [format "%4d-%-4d %6d %6d %-7s %s" $bin [expr {$bin + 10}] $number $gates $mark $bar]
}
