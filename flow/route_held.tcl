set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)

# LIBRARIES AND LAYOUT
# The session starts from the DEF, since the steps below are known to crash on a layout read as a database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DCU_ROUTE_DEF_IN)
set block [ord::get_db_block]

set channel [open $::env(DCU_ROUTE_NETS)]
set listed {}
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 71 "net $name of $::env(DCU_ROUTE_NETS) is not in the layout"
    }
    dict set listed [$net getName] $net
}
close $channel

# TAPPED NETS
# A tapped net keeps its wiring, held like that of every other net but still its own, and only its new pins
# are routed. They are joined to the wiring at a tap, a block pin laid over the via of that wiring nearest to
# them, which the router treats as one more pin of the net. The old pins leave the net for this session only,
# since its wiring already reaches them.
set taps [dict create]
set old_pins [dict create]
if {[info exists ::env(DCU_ROUTE_TAPS)]} {
    set channel [open $::env(DCU_ROUTE_TAPS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line name inst_name pin
        dict lappend taps $name [list $inst_name $pin]
    }
    close $channel
}
set routing_layers {}
set within 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $min_layer} { set within 1 }
    if {$within && [$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    if {[$layer getName] eq $max_layer} { set within 0 }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name new_pins} $taps {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 74 "tapped net $name is not in the layout or has no wiring"
    }
    if {[llength [$net getBTerms]] > 0} {
        utl::error FLW 75 "tapped net $name has a port"
    }
    set keep {}
    set sum_x 0
    set sum_y 0
    foreach item $new_pins {
        lassign $item inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            utl::error FLW 76 "new pin $inst_name/$pin is not on $name"
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend keep $iterm
    }
    set centre_x [expr {$sum_x / [llength $new_pins]}]
    set centre_y [expr {$sum_y / [llength $new_pins]}]

    # The tap sits on a via of the wiring, a node of its paths, so that the new path starts where an old one
    # ends and extraction sees them joined. It takes the via's upper layer, or its lower one above M3.
    set best {}
    set best_distance -1
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getTopLayer]
        if {[lsearch -exact $routing_layers [$layer getName]] < 0} { set layer [$via getBottomLayer] }
        if {[lsearch -exact $routing_layers [$layer getName]] < 0} continue
        lassign [$shape getViaXY] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set half [expr {[$layer getWidth] / 2}]
            set best [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 77 "tapped net $name has no via to $routing_layers"
    }

    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $keep $iterm] < 0} {
            set inst_name [[$iterm getInst] getName]
            dict set old_pins $name "iterm:$inst_name/[[$iterm getMTerm] getName]" 1
            dict set old_pins $name "inst:$inst_name" 1
            $iterm disconnect
        }
    }
    set tap [odb::dbBTerm_create $net "tap_$name"]
    set tap_pin [odb::dbBPin_create $tap]
    lassign $best layer x0 y0 x1 y1
    odb::dbBox_create $tap_pin $layer $x0 $y0 $x1 $y1
    $tap_pin setPlacementStatus FIRM
    dict set listed $name $net
    utl::info FLW 78 "net $name tapped on [$layer getName] at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] for [llength $new_pins] pins"
}

# HELD NETS
# The router moves neighbouring wires and clock trunks even when their wiring is FIXED or the net is
# dont_touch, so every net that is not listed becomes a special net, its wiring turned shape by shape into
# special wires of the same geometry. The shapes of regular wiring carry their end extensions, and vias
# keep their own definitions.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 72 "$held nets held with $held_shapes shapes, [dict size $listed] nets to route"

# Listed nets are routed from their pins, without wiring they may have had.
dict for {name net} $listed {
    if {[dict exists $taps $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ROUTING
set_routing_layers -signal $min_layer-$max_layer
global_route -verbose
detailed_route -output_drc $::env(DCU_ROUTE_DRC) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1

# The held wiring of a tapped net still lands on its old pins, which this session took off the net, and the
# router reports each such landing. Only these are set aside; any other violation fails the step.
set channel [open $::env(DCU_ROUTE_DRC)]
set report [read $channel]
close $channel
set left 0
set set_aside 0
foreach violation [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
    regexp {srcs:([^\n]*)} $violation -> sources
    set nets [lsearch -all -inline [split [string trim $sources]] net:*]
    set others [lsearch -all -inline -not [split [string trim $sources]] net:*]
    set own 0
    if {[llength $nets] == 1} {
        set name [string range [lindex $nets 0] 4 end]
        set own [dict exists $old_pins $name]
        foreach source $others {
            if {$source ne "" && !($own && [dict exists $old_pins $name $source])} { set own 0 }
        }
    }
    if {$own} {
        incr set_aside
    } else {
        incr left
        puts "violation type:[string trimright $violation]"
    }
}
utl::info FLW 79 "$set_aside violations between tapped nets' held wiring and their old pins set aside"
if {$left > 0} {
    utl::error FLW 73 "The routed nets leave $left violations, see $::env(DCU_ROUTE_DRC)"
}
write_def $::env(DCU_ROUTE_DEF_OUT)
