# LAYOUT AND SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)
source [file join [file dirname [info script]] spare_flops.tcl]

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
set checks 0

proc check {condition text} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

proc um {value} { format %.2f [expr {$value / double($::unit)}] }

# FLOW SETTINGS
set settings [dict create]
set config_file [expr {[info exists ::env(DCU_FLOW_CONFIG)] ? $::env(DCU_FLOW_CONFIG) : "flow/config.mk"}]
set config [open $config_file]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7 ([dict get $settings MAX_ROUTING_LAYER])"
check {[dict get $settings MIN_ROUTING_LAYER] eq "M2"} "signals route from M2 ([dict get $settings MIN_ROUTING_LAYER])"

# OUTLINE AND UTILIZATION
# The outline was fixed at RTL freeze from 52% starting utilization of the synthesis area, so the settings give
# the die and core, and the layout keeps them.
proc um_box {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value } }
proc same_box {given box} {
    if {[llength $given] != 4} { return 0 }
    foreach value $given corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {![string is double -strict $value] || abs(round($value * $::unit) - $corner) > 1} { return 0 }
    }
    return 1
}
set fixed_die {0 0 227.26 227.26}
set fixed_core {2.052 2.16 225.234 225.18}
check {![dict exists $settings CORE_UTILIZATION]} "the outline is fixed: no CORE_UTILIZATION in the settings"
foreach {name fixed} [list DIE_AREA $fixed_die CORE_AREA $fixed_core] {
    set given [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    check {[llength $given] == 4 && [lmap value $given { expr {double($value)} }] eq [lmap value $fixed { expr {double($value)} }]} \
        "$name is the frozen outline $fixed ($given)"
}
check {[same_box $fixed_die $die]} "die is the frozen outline $fixed_die um ([um_box $die])"
check {[same_box $fixed_core $core]} "core is the frozen outline $fixed_core um ([um_box $core])"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 1.0) <= 0.02} "die is near-square: [um [$die dx]] x [um [$die dy]] um"
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check {$utilization >= 50 && $utilization <= 75} [format "placed utilization %.1f%% lies between 50 and 75%%" $utilization]

# MACROS
check {[llength $macros] == 16} "16 SRAMs ([llength $macros])"
set channel_min [expr {10 * $unit}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# SRAM pins on the M4 tracks, which the router needs to reach them
proc off_track_pins {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set origin [lindex [$grid getGridY] 0]
    set step [expr {[lindex [$grid getGridY] 1] - $origin}]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {$ok && ($y - $origin) % $step != 0} { incr off }
    }
    return $off
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
    set tag [string equal [[$inst getMaster] getName] fakeram_256x128]
    check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "$name is fixed"
    set off [off_track_pins $inst]
    check {$off == 0} "$name has every signal pin on an M4 track ($off off)"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies in the core"
    if {$north} {
        check {$orient in {MX R180}} "$name in the north row stands MX or R180 ($orient)"
        if {$tag} { check {[$box yMax] <= [$core yMax] && [$box yMax] > [$core yMax] - $m4_pitch} "$name is flush with the north core edge (within one M4 pitch)" }
    } else {
        check {$orient in {R0 MY}} "$name in the south row stands R0 or MY ($orient)"
        if {$tag} { check {[$box yMin] >= [$core yMin] && [$box yMin] < [$core yMin] + $m4_pitch} "$name is flush with the south core edge (within one M4 pitch)" }
    }
    if {!$tag} {
        set partner_found 0
        foreach other $macros {
            if {$other eq $inst || [[$other getMaster] getName] ne "fakeram_256x64"} continue
            set other_box [$other getBBox]
            set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
            if {[$other_box xMin] == [$box xMin] && $gap >= 0 && $gap <= 20 * $m4_pitch} { set partner_found 1 }
        }
        check {$partner_found} "$name is stacked with another map bank (at most 20 M4 pitches apart)"
    }

    # The clock pin faces the centre band, and the pin edge faces a channel with the facing column's pins
    set clock_box [lindex [lindex [[$inst findITerm clk] getGeometries] 0] 1]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set towards_centre [expr {$north ? $clock_y - [$box yMin] : [$box yMax] - $clock_y}]
    check {$towards_centre < [expr {1 * $unit}]} "$name has its clock pin at the end towards the centre band"
    set pins_east [expr {$orient in {MY R180}}]
    set facing ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set gap [expr {$pins_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap > 0 && ($facing eq "" || $gap < [lindex $facing 1])} { set facing [list $other $gap] }
    }
    if {$facing eq ""} {
        check 0 "$name has a column facing its pins"
    } else {
        lassign $facing other gap
        set other_east [expr {[$other getOrient] in {MY R180}}]
        check {$other_east != $pins_east && $gap >= $channel_min} "$name faces [$other getName] across a [um $gap] um channel"
    }
}
foreach inst $macros {
    foreach other $macros {
        if {$other eq $inst} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check 0 "[$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $unit)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr intruders
            if {$intruders <= 5} { puts "      [$inst getName] lies within the keep-out of [$macro getName]" }
        }
    }
}
check {$intruders == 0} "no standard cell within [um $halo] um of an SRAM ($intruders)"

# PINS
set wrong_side {}
set head_top [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend wrong_side "$name (unplaced)"; continue }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {[regexp {^head(\d)_} $name -> head]} {
        set want {west M4 M6}
        dict lappend head_top $head [$box yMin]
    } elseif {[regexp {^(media\d|zero)_} $name]} {
        set want {east M4 M6}
    } else {
        set want {south M5 M7}
    }
    if {$side ne [lindex $want 0] || $layer ni [lrange $want 1 end]} { lappend wrong_side "$name ($side $layer)" }
}
check {[llength $wrong_side] == 0} "every port on its edge and layers: heads west on M4/M6, media and zero east on M4/M6, the rest south on M5/M7 [lrange $wrong_side 0 5]"
set ordered 1
for {set head 0} {$head < 3} {incr head} {
    if {[tcl::mathfunc::min {*}[dict get $head_top $head]] <= [tcl::mathfunc::max {*}[dict get $head_top [expr {$head + 1}]]]} { set ordered 0 }
}
check {$ordered} "head groups run from head 0 in the north to head 3 in the south, apart"

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} { return "" }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Scan inputs and the scan output port behind a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# A flop that samples a flop of the other clock through a few gates at most, as a synchronizer's first stage does
proc first_stage {inst clock} {
    set pending [list [[$inst findITerm D] getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            if {[clock_root [[$source findITerm CLK] getNet]] ne $clock} { return 1 }
        } elseif {$depth < 4 && ![[$source getMaster] isBlock]} {
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] [expr {$depth + 1}] }
            }
        }
    }
    return 0
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend flops $inst }
    if {[regexp {^DFFH} $master]} { lappend plain_flops [$inst getName] }
}
check {[llength $plain_flops] == 0} "every plain flop is a scan flop ([llength $plain_flops] left, such as [lrange $plain_flops 0 2])"

set on_chain 0
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set other_clock 0
    set last ""
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { set broken "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} { set broken "ends at $next"; break }
        incr length
        if {$length > 100000} { set broken "loops"; break }
        dict set visited [$next getName] $chain
        if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} { incr other_clock }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    incr on_chain $length
    check {$broken eq "" && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops $broken"
    check {$other_clock == 0} "chain $chain holds only $clock flops ($other_clock others)"
    if {$last ne ""} { check {![first_stage $last $clock]} "chain $chain does not end on a synchronizer's first stage ([$last getName])" }
}

# A spare flop is skipped and counted; any other scan flop off a chain is a miss, named in the check.
set spares 0
set off_chain {}
foreach inst $flops {
    if {[dict exists $visited [$inst getName]]} continue
    if {[spare_flop $inst]} {
        incr spares
    } else {
        lappend off_chain [$inst getName]
    }
}
puts "spare flops skipped: $spares"
set scan_flops [expr {[llength $flops] - $spares}]
set named ""
if {[llength $off_chain]} {
    set named ", off a chain: [join [lrange $off_chain 0 4] {, }]"
    if {[llength $off_chain] > 5} { append named " and [expr {[llength $off_chain] - 5}] more" }
}
check {$on_chain == $scan_flops} "every scan flop is on a chain ($on_chain of $scan_flops$named)"

# ROUTING LAYERS
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7 && [$bterm getSigType] ni {POWER GROUND}} { incr high_pins }
        }
    }
}
check {$high_pins == 0} "no signal pin above M7 ($high_pins)"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires)"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "the grid reaches M8 and M9 ([lsort [dict keys $supply_layers]])"

puts "$checks checks, $misses missed"
if {$misses} { exit 1 }
