# NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(DCU_NETLIST)
link_design dcu
source [file join [file dirname [info script]] spare_flops.tcl]

set block [ord::get_db_block]
set misses 0

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

# Scan inputs and scan output ports behind a net, through buffers, hold cells and inverters
# Each found load comes with the number of inversions on its way, modulo 2.
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] $parity
            } elseif {[regexp {^(INV|CKINVDC)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            }
        }
    }
    return $found
}

# CHAINS
# A chain is followed from its scan input, one scan input pin at a time. Every SDFH flop gives QN, the
# complement of what it sampled, so the chain's parity counts the flops and the inverters on its links.
set table [open $::env(DCU_CHAINS) w]
set order [open [file rootname $::env(DCU_CHAINS)]_order.txt w]
set visited [dict create]
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set parity 0
    set broken ""
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        set broken "no net on scan_in\[$chain\]"
    } else {
        set net [$port getNet]
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set broken "[llength $loads] scan loads after flop $length"
                break
            }
            lassign [lindex $loads 0] kind object link_parity
            set parity [expr {$parity ^ $link_parity}]
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} { set broken "ends at $object" }
                break
            }
            if {[dict exists $visited [$object getName]]} {
                set broken "meets [$object getName] a second time"
                break
            }
            dict set visited [$object getName] $chain
            incr length
            puts $order "$chain $length [$object getName]"
            set parity [expr {$parity ^ 1}]
            set net [[$object findITerm QN] getNet]
        }
    }
    incr on_chain $length
    set text "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops, parity $parity"
    verdict [expr {$broken eq "" && $length > 0}] [expr {$broken eq "" ? $text : "$text ($broken)"}]
    if {$broken eq ""} { puts $table "$chain $length $parity" }
}
close $table
close $order

# FLOPS OFF THE CHAINS
# A spare flop is skipped and counted; any other scan flop off a chain is a miss, named in the verdict.
set flops 0
set spares 0
set off_chain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {[dict exists $visited [$inst getName]]} continue
    if {[spare_flop $inst]} {
        incr spares
    } else {
        lappend off_chain [$inst getName]
    }
}
puts "spare flops skipped: $spares"
set scan_flops [expr {$flops - $spares}]
set named ""
if {[llength $off_chain]} {
    set named ", off a chain: [join [lrange $off_chain 0 4] {, }]"
    if {[llength $off_chain] > 5} { append named " and [expr {[llength $off_chain] - 5}] more" }
}
verdict [expr {$on_chain == $scan_flops && $scan_flops > 0}] "every scan flop lies on a chain ($on_chain of $scan_flops$named)"
exit [expr {$misses ? 1 : 0}]
