set misses 0

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

# TESTBENCH LATENCY
# The latency run prints one line a bank and one for denials. Any other line that starts with "latency" fails,
# and so does a run that did not end in BENCH PASS.
set cycles [dict create]
set passed 0
if {[catch {open $::env(DCU_LATENCY_LOG)} log]} {
    verdict 0 "latency run output $::env(DCU_LATENCY_LOG) can be read"
    exit 1
}
foreach line [split [read $log] \n] {
    if {[regexp {^latency (map|tag)_bank=([0-7]) cycles=([0-9]+)$} $line -> kind bank count]} {
        if {[dict exists $cycles $kind$bank]} { verdict 0 "one latency line for $kind bank $bank" }
        dict set cycles $kind$bank $count
    } elseif {[regexp {^latency denial cycles=([0-9]+)$} $line -> count]} {
        dict set cycles denial $count
    } elseif {[string match latency* $line]} {
        verdict 0 "latency line understood: $line"
    } elseif {$line eq "BENCH PASS"} {
        set passed 1
    }
}
close $log
verdict $passed "latency run ended in BENCH PASS"

# ROUTED INSERTION DELAY
# Nominal late arrival from the clk port at the slow corner, as the clock tree review measures it.
source scripts/routed_design.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set sram [dict create]
set registers [dict create]
foreach pin [get_pins -hierarchical */clk] {
    if {[regexp {^g_(map|tag)\[([0-7])\]\.(map|tag)_bank\.sram\.memory/clk$} [get_full_name $pin] -> kind bank]} {
        dict set sram $kind$bank [get_property $pin arrival_max_rise]
    }
}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[regexp {^g_(map|tag)\[([0-7])\]\.(map|tag)_bank\.} [get_full_name $pin] -> kind bank]} {
        dict lappend registers $kind$bank [get_property $pin arrival_max_rise]
    }
}

# TABLE
puts [format "%-10s %8s %18s %30s" bank cycles "SRAM clock (ps)" "bank registers (ps)"]
foreach kind {map tag} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set name "$kind $bank"
        set count [expr {[dict exists $cycles $kind$bank] ? [dict get $cycles $kind$bank] : ""}]
        set clock [expr {[dict exists $sram $kind$bank] ? [dict get $sram $kind$bank] : ""}]
        set arrivals [expr {[dict exists $registers $kind$bank] ? [lsort -real [dict get $registers $kind$bank]] : {}}]
        set range [expr {[llength $arrivals] ? [format "%.1f .. %.1f (%d pins)" [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]] : "none"}]
        puts [format "%-10s %8s %18s %30s" $name $count [expr {$clock eq "" ? "none" : [format %.1f $clock]}] $range]

        verdict [expr {$count ne "" && $count <= 7}] [expr {$count eq "" ? "$name: no latency reported" : "$name: latency $count cycles is at most 7"}]
        verdict [expr {$clock ne "" && $clock >= 270 && $clock <= 350}] [expr {$clock eq "" ? "$name: no SRAM clock pin found" \
            : [format "%s: SRAM clock pin insertion delay %.1f ps lies within 270 to 350 ps" $name $clock]}]
        verdict [expr {[llength $arrivals] > 0 && [lindex $arrivals 0] >= 270 && [lindex $arrivals end] <= 350}] \
            "$name: register insertion delays lie within 270 to 350 ps"
    }
}
if {[dict exists $cycles denial]} {
    verdict [expr {[dict get $cycles denial] <= 7}] "denial latency [dict get $cycles denial] cycles is at most 7"
} else {
    verdict 0 "denial latency reported"
}
exit [expr {$misses ? 1 : 0}]
