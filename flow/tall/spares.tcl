set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_spares.txt w]

# CLUSTER MIX
# The square grade's mix. The flops go first, since they are the widest.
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

# FREE STRETCHES OF THE ROWS
# Cells are still where global placement left them and will be legalised around the spares, so only the taps
# and end caps already hold sites.
set ::core_box [$block getCoreArea]
set core_box $::core_box
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

set ::runs {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::row_orient [$box yMin] [$row getOrient]
    dict lappend ::runs [$box yMin] [list [$box xMin] [$box xMax]]
}
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y row_runs} $::runs {
    if {![dict exists $held $y]} continue
    set free {}
    set spans [lsort -integer -index 0 [dict get $held $y]]
    foreach run [lsort -integer -index 0 $row_runs] {
        lassign $run x0 x1
        foreach span $spans {
            lassign $span b0 b1
            if {$b1 <= $x0} continue
            if {$b0 >= $x1} break
            if {$b0 > $x0} { lappend free [list $x0 $b0] }
            set x0 [expr {max($x0, $b1)}]
        }
        if {$x1 > $x0} { lappend free [list $x0 $x1] }
    }
    dict set ::runs $y $free
}

# Free stretch nearest to a target, for a cell of the given width, on whole sites
set ::search_window [expr {15 * $unit}]

proc nearest_spot {target_x target_y width} {
    global runs search_window site_width row_height core_box
    set best {}
    set best_cost -1
    dict for {y row_runs} $runs {
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$dy > $search_window} continue
        set index 0
        foreach run $row_runs {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set sites [expr {round(($target_x - $width / 2.0 - [$core_box xMin]) / double($site_width))}]
                set x [expr {[$core_box xMin] + $sites * $site_width}]
                set x [expr {min(max($x, $x0), $x1 - $width)}]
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

proc place_fixed {inst target_x target_y} {
    global row_orient
    set width [[$inst getMaster] getWidth]
    set spot [nearest_spot $target_x $target_y $width]
    if {$spot eq {}} {
        utl::error FLW 64 "no room for [$inst getName] near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] um"
    }
    lassign $spot y index x
    take_spot $y $index $x $width
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# REVISION TIES
# Each tie that sets a bit of ID[7:0] stands beside the gate that it feeds, so that its net stays short.
set revision_nets {}
foreach inst [$block getInsts] {
    if {![string match apb_regs.revision.* [$inst getName]]} continue
    set net [[$inst findITerm L] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {$loads == 0} { utl::error FLW 65 "revision tie [$inst getName] drives nothing" }
    place_fixed $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $inst setDoNotTouch 1
    lappend revision_nets [$net getName]
    puts $report [format "revision %s net %s at %.3f %.3f um" [$inst getName] [$net getName] \
        [expr {[lindex [$inst getLocation] 0] / double($unit)}] [expr {[lindex [$inst getLocation] 1] / double($unit)}]]
}
if {[llength $revision_nets] != 8} { utl::error FLW 66 "found [llength $revision_nets] revision ties, not 8" }

# GRID
# The grid is centred on the core, at the square grade's pitch. A point over a macro or its halo, where no row
# is, moves to the nearest point of the nearest row.
set pitch [expr {round($::env(DCU_SPARE_PITCH) * $unit)}]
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
set spares {}
set number 0
foreach cluster $clusters {
    lassign $cluster grid_x grid_y target_x target_y moved
    set name [format "spare_c%02d" [incr number]]
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 63 "no master $master_name" }
        for {set k 1} {$k <= $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
            place_fixed $inst $target_x $target_y
            lappend spares [list $name ${name}_${kind}_$k $kind]
        }
    }
    puts $report [format "cluster %s grid %.3f %.3f target %.3f %.3f moved %.3f um" $name \
        [expr {$grid_x / double($unit)}] [expr {$grid_y / double($unit)}] \
        [expr {$target_x / double($unit)}] [expr {$target_y / double($unit)}] [expr {$moved / double($unit)}]]
}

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
# The flops stay free of dont_touch, which would stop the tree builder; the gates and tie cells get it.
foreach spare $spares {
    lassign $spare cluster name kind
    if {$kind ne "sdfh"} { [$block findInst $name] setDoNotTouch 1 }
}

# RECORD
set added {}
foreach spare $spares {
    lassign $spare cluster name kind
    set inst [$block findInst $name]
    dict incr added [[$inst getMaster] getName]
    set box [$inst getBBox]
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
set total 0
dict for {master count} $added { incr total $count }
puts $report "added $total"
dict for {master count} $added { puts $report [format "  %-24s %5d" $master $count] }
close $report

set channel [open $::env(RESULTS_DIR)/3_spare_nets.txt w]
dict for {cluster net} $tie_nets { puts $channel [$net getName] }
foreach name $revision_nets { puts $channel $name }
close $channel
utl::info FLW 67 "[llength $spares] spare cells in [dict size $tie_nets] clusters and 8 revision ties placed fixed"
