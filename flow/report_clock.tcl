# CLOCK TREE REVIEW AT ONE CORNER
# Insertion delay at every register and SRAM clock pin of clk and pclk, from each clock's port: late arrivals with
# the constraints' derates for the upper bound, early ones for the lower bound, and both without derates.
set corner $::env(DCU_CORNER)
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(DCU_ODB)
set ::clock_tree_built 1
read_sdc $::env(DCU_SDC)
set_propagated_clock [all_clocks]
source $::env(DCU_FLOW)/wire_rc.tcl
if {[info exists ::env(DCU_SPEF)]} {
    read_spef $::env(DCU_SPEF)
} else {
    estimate_parasitics -placement
}

proc dcu_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
    foreach pin [get_pins -hierarchical */clk] { lappend pins $pin }
    return $pins
}

proc dcu_range {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc dcu_latency_report {label clock} {
    set late [dict create register {} sram {}]
    set early [dict create register {} sram {}]
    foreach pin [dcu_clock_pins] {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {$max eq "" || $min eq "" || abs($max) > 1e6} continue
        if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] < 0} continue
        set kind [expr {[string match */clk [get_full_name $pin]] ? "sram" : "register"}]
        dict lappend late $kind $max
        dict lappend early $kind $min
    }
    foreach kind {register sram} {
        if {[llength [dict get $late $kind]] == 0} continue
        lassign [dcu_range [dict get $late $kind]] late_low late_high late_mean
        lassign [dcu_range [dict get $early $kind]] early_low early_high early_mean
        puts [format "%-8s %-5s %-8s pins %5d  late %6.1f .. %6.1f (mean %6.1f)  early %6.1f .. %6.1f ps" \
            $label $clock $kind [llength [dict get $late $kind]] $late_low $late_high $late_mean $early_low $early_high]
    }
    set all_late [concat {*}[dict values $late]]
    set all_early [concat {*}[dict values $early]]
    if {[llength $all_late] == 0} {
        puts [format "%-8s %-5s no clock pins" $label $clock]
        return {}
    }
    puts [format "%-8s %-5s all pins: latest %6.1f, earliest %6.1f, spread %6.1f ps" $label $clock \
        [tcl::mathfunc::max {*}$all_late] [tcl::mathfunc::min {*}$all_early] \
        [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
    return $all_late
}

puts "CORNER $corner"
set clocks {clk pclk}
foreach clock $clocks { dcu_latency_report "derated" $clock }
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set late [dict create]
foreach clock $clocks { dict set late $clock [dcu_latency_report "nominal" $clock] }

# Each bank's SRAM beside the registers of its controller
set banks {}
foreach pin [get_pins -hierarchical */clk] {
    lappend banks [list [regsub {\.sram\.memory/clk$} [get_full_name $pin] {}] [get_property $pin arrival_max_rise]]
}
foreach bank [lsort -dictionary -index 0 $banks] { puts [format "bank %-24s %6.1f ps" {*}$bank] }
report_clock_skew -clock clk
report_clock_skew -clock pclk

# VERDICT
# The specification's window holds the insertion delay, the nominal late arrival from the clock port at the slow
# corner, of every register and SRAM clock pin of each clock. Skew is judged within each clock, since clk and
# pclk are asynchronous to each other.
if {$corner eq "SS"} {
    set misses 0
    foreach clock $clocks {
        set arrivals [dict get $late $clock]
        if {[llength $arrivals] == 0} {
            puts "MISS  $clock: clock pins found"
            incr misses
            continue
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        foreach {pass text} [list \
            [expr {$earliest >= 270}] [format "%s: earliest insertion delay %.1f ps is at least 270 ps" $clock $earliest] \
            [expr {$latest <= 350}] [format "%s: latest insertion delay %.1f ps is at most 350 ps" $clock $latest] \
            [expr {$latest - $earliest <= 80}] [format "%s: skew %.1f ps is at most 80 ps" $clock [expr {$latest - $earliest}]]] {
            puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
            if {!$pass} { incr misses }
        }
    }
    if {$misses} { exit 1 }
}
