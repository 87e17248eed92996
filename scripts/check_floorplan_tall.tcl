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
# Every line must be a comment or an assignment, so that no setting escapes the check through an include or a
# form that is not read here.
set settings [dict create]
set unparsed {}
set config_file [expr {[info exists ::env(DCU_FLOW_CONFIG)] ? $::env(DCU_FLOW_CONFIG) : "flow/config_tall.mk"}]
set config [open $config_file]
set text [regsub -all {\\\n} [read $config] " "]
close $config
foreach line [split $text \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$} $line -> name operator value]} {
        set value [string trim $value]
        if {$operator eq "?=" && [dict exists $settings $name]} continue
        if {$operator eq "+=" && [dict exists $settings $name]} { set value "[dict get $settings $name] $value" }
        dict set settings $name $value
    } else {
        lappend unparsed [string trim $line]
    }
}
proc setting {name} { expr {[dict exists $::settings $name] ? [dict get $::settings $name] : "unset"} }
check {[llength $unparsed] == 0} "every line of $config_file is read ([llength $unparsed] unparsed [join [lrange $unparsed 0 2] {, }])"
check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7 ([setting MAX_ROUTING_LAYER])"
check {[setting MIN_ROUTING_LAYER] eq "M2"} "signals route from M2 ([setting MIN_ROUTING_LAYER])"

# OUTLINE AND UTILIZATION
# The outline is that of the next controller's slot, so the settings give the die and core, and the layout
# keeps them.
proc um_box {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value } }
proc same_box {given box} {
    if {[llength $given] != 4} { return 0 }
    foreach value $given corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {![string is double -strict $value] || abs(round($value * $::unit) - $corner) > 1} { return 0 }
    }
    return 1
}
proc same_numbers {given fixed} {
    if {[llength $given] != [llength $fixed]} { return 0 }
    foreach value $given want $fixed {
        if {![string is double -strict $value] || double($value) != double($want)} { return 0 }
    }
    return 1
}
set fixed_die {0 0 160.70 321.40}
set fixed_core {2.052 2.16 158.652 319.14}
check {![dict exists $settings CORE_UTILIZATION]} "the outline is fixed: no CORE_UTILIZATION in the settings"
check {[same_numbers [setting DIE_AREA] $fixed_die]} "DIE_AREA is the tall outline $fixed_die ([setting DIE_AREA])"
check {[same_numbers [setting CORE_AREA] $fixed_core]} "CORE_AREA is the tall core $fixed_core ([setting CORE_AREA])"
check {[same_box $fixed_die $die]} "die is the tall outline $fixed_die um ([um_box $die])"
check {abs([$die dx] - 160.70 * $unit) <= 0.01 * $unit && abs([$die dy] - 321.40 * $unit) <= 0.01 * $unit} \
    "die is 160.70 um wide and 321.40 um tall to 0.01 um ([um [$die dx]] x [um [$die dy]] um)"
set die_area [expr {double([$die dx]) * [$die dy] / ($unit * $unit)}]
check {$die_area >= 51640 && $die_area <= 51660} [format "die area %.2f um2 lies within the locked 51,640 to 51,660 um2" $die_area]
check {[same_box $fixed_core $core]} "core is the tall core $fixed_core um ([um_box $core])"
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
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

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

# Tiers: tags north or south of the core's middle, maps in the middle tier
set tiers [dict create north {} middle {} south {}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        dict lappend tiers middle $inst
    } elseif {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
        dict lappend tiers north $inst
    } else {
        dict lappend tiers south $inst
    }
}
check {[llength [dict get $tiers north]] == 4} "4 tag SRAMs in the north tier ([llength [dict get $tiers north]])"
check {[llength [dict get $tiers middle]] == 8} "8 map SRAMs in the middle tier ([llength [dict get $tiers middle]])"
check {[llength [dict get $tiers south]] == 4} "4 tag SRAMs in the south tier ([llength [dict get $tiers south]])"

# A map bank's partner stands in the same column at most 20 M4 pitches above or below it
proc map_partner {inst} {
    set box [$inst getBBox]
    foreach other [dict get $::tiers middle] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {[$other_box xMin] == [$box xMin] && $gap >= 0 && $gap <= 20 * $::m4_pitch} { return $other }
    }
    return ""
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "$name is fixed"
    set off [off_track_pins $inst]
    check {$off == 0} "$name has every signal pin on an M4 track ($off off)"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies in the core"

    # Banks whose clock pin must face the band below them stand MX or R180, the others R0 or MY
    if {$inst in [dict get $tiers north]} {
        set clock_down 1
        check {[$box yMax] <= [$core yMax] && [$box yMax] > [$core yMax] - $m4_pitch} "$name is flush with the north core edge (within one M4 pitch)"
        set place "in the north tier"
    } elseif {$inst in [dict get $tiers south]} {
        set clock_down 0
        check {[$box yMin] >= [$core yMin] && [$box yMin] < [$core yMin] + $m4_pitch} "$name is flush with the south core edge (within one M4 pitch)"
        set place "in the south tier"
    } else {
        set partner [map_partner $inst]
        check {$partner ne ""} "$name is stacked with another map bank (at most 20 M4 pitches apart)"
        set clock_down [expr {$partner eq "" ? [$box yMax] <= $core_middle : [$box yMin] < [[$partner getBBox] yMin]}]
        set place [expr {$clock_down ? "as the lower bank of its pair" : "as the upper bank of its pair"}]
    }
    if {$clock_down} {
        check {$orient in {MX R180}} "$name $place stands MX or R180 ($orient)"
    } else {
        check {$orient in {R0 MY}} "$name $place stands R0 or MY ($orient)"
    }
    set clock [$inst findITerm clk]
    if {$clock eq "NULL"} {
        check 0 "$name has a clock pin"
    } else {
        set clock_box [$clock getBBox]
        set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$clock_down} {
            check {$clock_y < $middle_y} "$name has its clock pin in its lower half, facing the band below ([um [expr {$clock_y - [$box yMin]}]] um up)"
        } else {
            check {$clock_y > $middle_y} "$name has its clock pin in its upper half, facing the band above ([um [expr {[$box yMax] - $clock_y}]] um down)"
        }
    }

    # The pin edge faces a channel with the facing column's pins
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

# COLUMNS AND BANDS
proc column_positions {tier} { lsort -integer -unique [lmap inst [dict get $::tiers $tier] { [$inst getBBox] xMin }] }
set columns [dict create]
foreach tier {north middle south} { dict set columns $tier [column_positions $tier] }
proc columns_um {tier} { lmap x [dict get $::columns $tier] { um $x } }
set map_columns 1
foreach x [dict get $columns middle] {
    set banks [llength [lsearch -exact -integer -all [lmap inst [dict get $tiers middle] { [$inst getBBox] xMin }] $x]]
    if {$banks != 2} { set map_columns 0 }
}
check {[llength [dict get $columns middle]] == 4 && $map_columns} "the map banks stand in four columns of two ([columns_um middle] um)"
check {[llength [dict get $columns north]] == 4 && [dict get $columns north] eq [dict get $columns middle] && [dict get $columns south] eq [dict get $columns middle]} \
    "the columns of all tiers share the same x positions (north [columns_um north], middle [columns_um middle], south [columns_um south] um)"

proc tier_edge {tier side} {
    set insts [dict get $::tiers $tier]
    if {[llength $insts] == 0} { return "" }
    set edges [lmap inst $insts { [$inst getBBox] $side }]
    return [expr {$side in {yMin xMin} ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
}
set band_min [expr {25 * $unit}]
set side_min [expr {15 * $unit}]
foreach {band upper lower} {north north middle south middle south} {
    set top [tier_edge $upper yMin]
    set bottom [tier_edge $lower yMax]
    if {$top eq "" || $bottom eq ""} {
        check 0 "the $band band has a tier on each side"
    } else {
        check {$top - $bottom >= $band_min} "the $band band is at least 25 um tall ([um [expr {$top - $bottom}]] um)"
    }
}
if {[llength $macros]} {
    set west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
    check {$west - [$core xMin] >= $side_min} "the west band is at least 15 um wide ([um [expr {$west - [$core xMin]}]] um)"
    check {[$core xMax] - $east >= $side_min} "the east band is at least 15 um wide ([um [expr {[$core xMax] - $east}]] um)"
}

# KEEP-OUTS
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    check 0 "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are set ($halo_x, $halo_y)"
} else {
    set halo_x [expr {round($halo_x * $unit)}]
    set halo_y [expr {round($halo_y * $unit)}]
    proc in_keep_out {box keep} {
        expr {[$box xMin] < [$keep xMax] + $::halo_x && [$box xMax] > [$keep xMin] - $::halo_x &&
              [$box yMin] < [$keep yMax] + $::halo_y && [$box yMax] > [$keep yMin] - $::halo_y}
    }
    set rows_in 0
    foreach row [$block getRows] {
        foreach macro $macros {
            if {[in_keep_out [$row getBBox] [$macro getBBox]]} {
                incr rows_in
                if {$rows_in <= 5} { puts "      row [$row getName] reaches into the keep-out of [$macro getName]" }
            }
        }
    }
    check {$rows_in == 0} "rows stop [um $halo_x] um (x) and [um $halo_y] um (y) short of every SRAM ($rows_in)"
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        foreach macro $macros {
            if {[in_keep_out [$inst getBBox] [$macro getBBox]]} {
                incr intruders
                if {$intruders <= 5} { puts "      [$inst getName] lies within the keep-out of [$macro getName]" }
            }
        }
    }
    check {$intruders == 0} "no standard cell within the keep-out of an SRAM ($intruders)"
}

# PINS
proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set groups [dict create heads {} clocks {} east {} south {} other {}]
set wrong [dict create]
set port_y [dict create]
set head_y [dict create 0 {} 1 {} 2 {} 3 {}]
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^head(\d)_} $name -> head]} {
        set group heads
        set want {west M4 M6}
    } elseif {$name in {clk rst_n}} {
        set group clocks
        set want {west M4 M6}
    } elseif {[regexp {^(media|zero_)} $name]} {
        set group east
        set want {east M4 M6}
    } elseif {$name in {pclk presetn scan_en test_mode} || [regexp {^(apb_|scan_in|scan_out)} $name]} {
        set group south
        set want {south M5 M7}
    } else {
        set group other
        set want {}
    }
    dict lappend groups $group $name
    set places {}
    set ys {}
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} { lappend places unplaced; continue }
        foreach box [$pin getBoxes] {
            set side [edge_of $box]
            set layer [[$box getTechLayer] getName]
            if {$side eq "north"} { lappend north_pins $name }
            if {$side ne [lindex $want 0] || $layer ni [lrange $want 1 end]} { lappend places "$side $layer" }
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $ys] == 0} { lappend places unplaced }
    if {[llength $places]} { dict lappend wrong $group "$name ([join [lsort -unique $places] {, }])" }
    if {[llength $ys]} {
        dict set port_y $name $ys
        if {$group eq "heads"} { dict set head_y $head [concat [dict get $head_y $head] $ys] }
    }
}
proc wrong_of {group} { expr {[dict exists $::wrong $group] ? [dict get $::wrong $group] : {}} }

check {[llength [dict get $groups heads]] > 0 && [llength [wrong_of heads]] == 0} \
    "every head port on the west edge on M4/M6 ([llength [dict get $groups heads]] ports) [join [lrange [wrong_of heads] 0 5] {, }]"
set ordered 1
for {set head 0} {$head < 3} {incr head} {
    set upper [dict get $head_y $head]
    set lower [dict get $head_y [expr {$head + 1}]]
    if {![llength $upper] || ![llength $lower] || [tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower]} { set ordered 0 }
}
check {$ordered} "head groups run from head 0 in the north to head 3 in the south, apart"

# Clock and reset enter at mid-height, between head 1 and head 2
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk rst_n} {
    set places [lsearch -inline -all [wrong_of clocks] "$name (*"]
    check {[dict exists $port_y $name] && [llength $places] == 0} "$name enters on the west edge on M4/M6 [join $places]"
    if {![dict exists $port_y $name] || ![llength [dict get $head_y 1]] || ![llength [dict get $head_y 2]]} {
        check 0 "$name lies between head 1 and head 2, within 10 um of mid-height (a pin or a head group is missing)"
        continue
    }
    set low [tcl::mathfunc::min {*}[dict get $port_y $name]]
    set high [tcl::mathfunc::max {*}[dict get $port_y $name]]
    set head1_lowest [tcl::mathfunc::min {*}[dict get $head_y 1]]
    set head2_highest [tcl::mathfunc::max {*}[dict get $head_y 2]]
    check {$low > $head2_highest && $high < $head1_lowest && abs($low - $die_middle) <= 10 * $unit && abs($high - $die_middle) <= 10 * $unit} \
        "$name lies between head 1 and head 2, within 10 um of mid-height (at [um $low] um, head 2 up to [um $head2_highest] um, head 1 from [um $head1_lowest] um, middle [um $die_middle] um)"
}

check {[llength [dict get $groups east]] > 0 && [llength [wrong_of east]] == 0} \
    "every media and zero port on the east edge on M4/M6 ([llength [dict get $groups east]] ports) [join [lrange [wrong_of east] 0 5] {, }]"
check {[llength [dict get $groups south]] > 0 && [llength [wrong_of south]] == 0} \
    "every APB, pclk, presetn, scan and test port on the south edge on M5/M7 ([llength [dict get $groups south]] ports) [join [lrange [wrong_of south] 0 5] {, }]"
check {[llength [dict get $groups other]] == 0} "every port belongs to one of these groups [join [lrange [dict get $groups other] 0 5] {, }]"
check {[llength $north_pins] == 0} "no port on the north edge ([llength $north_pins]) [join [lrange $north_pins 0 5] {, }]"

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

# The last chain is the pclk chain
set chains [setting SCAN_CHAINS]
check {$chains eq "8"} "SCAN_CHAINS is 8 ($chains)"
if {![string is integer -strict $chains]} { set chains 8 }
set on_chain 0
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $chains - 1 ? "clk" : "pclk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        check 0 "chain $chain has ports scan_in\[$chain\] and scan_out\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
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

# SPARE CELLS AND REVISION TIES
set spare_cells 0
set clusters [dict create]
set misnamed {}
set revision_cells 0
set loose {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spare_cells
        if {[regexp {^spare_c(\d\d+)_} $name -> cluster]} { dict incr clusters $cluster } else { lappend misnamed $name }
    } elseif {[string match apb_regs.revision.* $name]} {
        incr revision_cells
    } else {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend loose "$name ([$inst getPlacementStatus])" }
}
check {$spare_cells >= 600} "at least 600 spare cells ($spare_cells)"
check {[dict size $clusters] >= 28} "spare cells in at least 28 clusters ([dict size $clusters])"
check {[llength $misnamed] == 0} "every spare cell is named by its cluster, spare_cNN_ ([llength $misnamed] not) [join [lrange $misnamed 0 4] {, }]"
check {$revision_cells == 8} "8 revision ties apb_regs.revision.* ($revision_cells)"
check {[llength $loose] == 0} "every spare cell and revision tie is fixed ([llength $loose] not) [join [lrange $loose 0 4] {, }]"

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
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set high 0
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > 7} { incr high }
    }
    if {$high} {
        incr high_wires $high
        lappend high_nets [$net getName]
    }
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires on [llength $high_nets] nets) [join [lrange $high_nets 0 2] {, }]"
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
