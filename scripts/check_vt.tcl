# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)

set block [ord::get_db_block]
set misses 0

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

# Vt flavour from the cell name, or "" for a cell of no flavour
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { return $vt }
    return ""
}

proc examples {names} {
    if {![llength $names]} { return "" }
    return ", such as [join [lrange $names 0 2] {, }]"
}

proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

# CELL COUNT
# Fill, decap and tap cells have no signal pin and are left out; the SRAMs too.
set count [dict create L 0 R 0 SL 0]
set unknown {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pins $master]} continue
    set vt [flavour $master]
    if {$vt eq ""} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $vt
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} { lappend flops $inst }
}
set cells [tcl::mathop::+ {*}[dict values $count]]
verdict [expr {[llength $unknown] == 0}] "every logic cell has a Vt flavour ([llength $unknown] without[examples [lsort -unique $unknown]])"
verdict [expr {$cells > 0}] "logic cells counted: $cells"
if {$cells == 0} { exit 1 }
foreach vt {L R SL} {
    puts [format "share %-4s %6d cells  %5.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}
set slvt [expr {100.0 * [dict get $count SL] / $cells}]
verdict [expr {$slvt <= 25.0}] [format "SLVT share %.1f%% is at most 25%%" $slvt]

# FLOPS
set off {}
foreach inst $flops {
    if {[flavour [$inst getMaster]] ne "L"} { lappend off [$inst getName] }
}
verdict [expr {[llength $flops] > 0 && [llength $off] == 0}] "every flop is LVT ([llength $off] of [llength $flops] are not[examples $off])"

# CLOCK NETWORK
# Every cell between a clock port and the register and SRAM clock pins: buffers, inverters and clock gates.
set clock_cells [dict create]
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "clock port $port drives a net"
        continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] [$master getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}
set kinds [dict create]
set off {}
dict for {name master} $clock_cells {
    dict incr kinds [regsub {x.*$} $master {}]
    if {![string match *_ASAP7_75t_L $master]} { lappend off "$name ($master)" }
}
puts "clock network cells by kind: $kinds"
verdict [expr {[dict size $clock_cells] > 0 && [llength $off] == 0}] \
    "every clock buffer, inverter and clock gate is LVT ([llength $off] of [dict size $clock_cells] are not[examples $off])"
exit [expr {$misses ? 1 : 0}]
