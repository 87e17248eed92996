set results $::env(RESULTS_DIR)
set unrouted_def $results/6_0_spares.def
set tie_net_list $results/6_0_spare_nets.txt
set dont_touch_list $results/6_0_dont_touch.txt

# BASE LAYERS
read_db $::env(DCU_SPARES_START)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spares.txt w]

# CLUSTER MIX
# The flops go first, since they are the widest.
set mix {
    sdfh SDFHx1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_R 3
    buf BUFx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2 NOR2x1_ASAP7_75t_R 3
    aoi21 AOI21x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}

# ROW ORIENTATION AND FILLER RUNS
# A run is a stretch of abutting fillers and decaps in one row, between cells that stay.
set core_box [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set fillers {}
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set runs {}
dict for {y row_fillers} $fillers {
    set start -1
    set end -1
    foreach filler [lsort -integer -index 0 $row_fillers] {
        lassign $filler x0 x1
        if {$x0 == $end} {
            set end $x1
            continue
        }
        if {$start >= 0} { dict lappend runs $y [list $start $end] }
        set start $x0
        set end $x1
    }
    dict lappend runs $y [list $start $end]
}

# WIRING OVER THE FILLERS
# Signal wiring of the base layers runs over fillers on M1 and M2 and lands there with its vias. A spare
# under such a shape can have its pins shut in, since that wiring is held when the ties are routed, so the
# runs lose every stretch that lies under one.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set blocked {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getBottomLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < 1 || $level > 2} continue
        set first [expr {int(floor(([$shape yMin] - [$core_box yMin]) / double($row_height)))}]
        set last [expr {int(floor(([$shape yMax] - 1 - [$core_box yMin]) / double($row_height)))}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend blocked [expr {[$core_box yMin] + $index * $row_height}] [list [$shape xMin] [$shape xMax]]
        }
    }
}

# The stretches left keep to whole sites.
proc site_floor {x} {
    global core_box site_width
    set origin [$core_box xMin]
    return [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
}

dict for {y row_runs} $runs {
    if {![dict exists $blocked $y]} continue
    set free {}
    set spans [lsort -integer -index 0 [dict get $blocked $y]]
    foreach run $row_runs {
        lassign $run x0 x1
        foreach span $spans {
            lassign $span b0 b1
            if {$b1 <= $x0} continue
            if {$b0 >= $x1} break
            set end [site_floor $b0]
            if {$end > $x0} { lappend free [list $x0 $end] }
            set x0 [expr {max($x0, [site_floor [expr {$b1 + $site_width - 1}]])}]
        }
        if {$x1 > $x0} { lappend free [list $x0 $x1] }
    }
    dict set runs $y $free
}

# Free stretch nearest to a target, for a cell of the given width
set search_window [expr {15 * $unit}]

proc nearest_spot {target_x target_y width} {
    global runs search_window site_width row_height
    set best {}
    set best_cost -1
    dict for {y row_runs} $runs {
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$dy > $search_window} continue
        set index 0
        foreach run $row_runs {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set sites [expr {round(($target_x - $width / 2.0 - $x0) / double($site_width))}]
                set x [expr {min(max($x0 + $sites * $site_width, $x0), $x1 - $width)}]
                set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $index $x]
                }
            }
            incr index
        }
    }
    return $best
}

proc take_spot {y index x width} {
    global runs
    set row_runs [dict get $runs $y]
    lassign [lindex $row_runs $index] x0 x1
    set pieces {}
    if {$x > $x0} { lappend pieces [list $x0 $x] }
    if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1] }
    dict set runs $y [lreplace $row_runs $index $index {*}$pieces]
}

# GRID
# The grid is centred on the core. A point over a macro or its halo, where no row is, moves to the nearest
# point of the nearest row. A pitch of 44.6 um gives 5 x 5 points on the core of 223 um, 550 spares or 0.9%
# of G2's 62,761 placed logic cells; the next grid, 6 x 6, would take 1.3%.
set pitch [expr {round(44.6 * $unit)}]
foreach axis {x y} low [list [$core_box xMin] [$core_box yMin]] high [list [$core_box xMax] [$core_box yMax]] {
    set count [expr {max(1, round(($high - $low) / double($pitch)))}]
    set first [expr {$low + (($high - $low) - ($count - 1) * $pitch) / 2}]
    set points($axis) {}
    for {set i 0} {$i < $count} {incr i} { lappend points($axis) [expr {$first + $i * $pitch}] }
}

set clusters {}
foreach grid_y $points(y) {
    foreach grid_x $points(x) {
        set best_distance -1
        foreach row [$block getRows] {
            set box [$row getBBox]
            set near_x [expr {min(max($grid_x, [$box xMin]), [$box xMax])}]
            set near_y [expr {min(max($grid_y, [$box yMin]), [$box yMax])}]
            set distance [expr {abs($near_x - $grid_x) + abs($near_y - $grid_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set target [list $near_x $near_y]
            }
        }
        lappend clusters [list $grid_x $grid_y {*}$target $best_distance]
    }
}

# SPARE CELLS
# Each cell takes the free stretch nearest to its cluster's target, in the row's orientation, and the
# fillers under it go.
set spares {}
set number 0
foreach cluster $clusters {
    lassign $cluster grid_x grid_y target_x target_y moved
    set name [format "spare_c%02d" [incr number]]
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 63 "no master $master_name"
        }
        set width [$master getWidth]
        for {set k 1} {$k <= $count} {incr k} {
            set spot [nearest_spot $target_x $target_y $width]
            if {$spot eq {}} {
                utl::error FLW 64 "no filler room for $name $kind near [expr {$target_x / double($unit)}] [expr {$target_y / double($unit)}]"
            }
            lassign $spot y index x
            take_spot $y $index $x $width
            lappend spares [list $name ${name}_${kind}_$k $kind $master $x $y]
        }
    }
    puts $report [format "cluster %s grid %.3f %.3f target %.3f %.3f moved %.3f um" $name \
        [expr {$grid_x / double($unit)}] [expr {$grid_y / double($unit)}] \
        [expr {$target_x / double($unit)}] [expr {$target_y / double($unit)}] [expr {$moved / double($unit)}]]
}

set removed {}
foreach spare $spares {
    lassign $spare cluster name kind master x y
    set x1 [expr {$x + [$master getWidth]}]
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler f0 f1 inst
        if {$f0 < $x1 && $f1 > $x} {
            dict incr removed [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
}

foreach spare $spares {
    lassign $spare cluster name kind master x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIES
# Every input of a cluster, the flops' clock, data, scan data and scan enable among them, goes to the
# cluster's TIELO. The TIEHI output stays open for a change that needs a one.
set tie_nets {}
foreach spare $spares {
    lassign $spare cluster name kind
    if {![dict exists $tie_nets $cluster]} {
        set tie_net [odb::dbNet_create $block ${cluster}_tielo]
        $tie_net setSigType SIGNAL
        dict set tie_nets $cluster $tie_net
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect [dict get $tie_nets $cluster]
        }
    }
    if {$kind eq "tielo"} { [$inst findITerm L] connect [dict get $tie_nets $cluster] }
}
global_connect

# LOCKS
# The flops stay free of dont_touch, which would stop the tree builder of a later change; the gates and
# tie cells get it once they are wired, since a dont_touch cell's pins can no longer be connected.
foreach spare $spares {
    lassign $spare cluster name kind
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    if {$kind ne "sdfh"} { $inst setDoNotTouch 1 }
}

# REFILL
filler_placement -prefix FILLER_REFILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RECORD
set added {}
foreach spare $spares {
    lassign $spare cluster name kind master x y
    dict incr added [$master getName]
    set box [[$block findInst $name] getBBox]
    dict lappend cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {cluster boxes} $cluster_boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    puts $report [format "box %s %.3f %.3f %.3f %.3f um" $cluster [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] \
        [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]
}
set refill {}
foreach inst [$block getInsts] {
    if {[string match FILLER_REFILL_* [$inst getName]]} { dict incr refill [[$inst getMaster] getName] }
}
foreach {title counts} [list added $added removed $removed refilled $refill] {
    set total 0
    dict for {master count} $counts { incr total $count }
    puts $report "$title $total"
    dict for {master count} $counts { puts $report [format "  %-24s %5d" $master $count] }
}
close $report

set channel [open $tie_net_list w]
dict for {cluster net} $tie_nets { puts $channel [$net getName] }
close $channel

set channel [open $dont_touch_list w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $channel [$inst getName] }
}
close $channel

write_def $unrouted_def
