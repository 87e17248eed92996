# MACRO PLACEMENT
# Two rows of eight SRAMs, flush with the north and south core edges. Each row holds, from west to east,
# tag columns T0 T1 T2 T3 and two columns of stacked map pairs. The columns face each other in pairs across a
# channel that holds their bank controllers' registers, and pairs stand back to back. Every clock pin ends
# towards the centre band: north row MX (pins west) or R180 (pins east), south row R0 (pins west) or MY (pins east).

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]

proc dcu_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set tags [dcu_macros fakeram_256x128]
set maps [dcu_macros fakeram_256x64]
if {[llength $tags] != 8 || [llength $maps] != 8} {
    utl::error FLW 2 "Expected 8 tag and 8 map SRAMs, found [llength $tags] and [llength $maps]"
}
set column_width [[[lindex $tags 0] getMaster] getWidth]
set tag_height [[[lindex $tags 0] getMaster] getHeight]
set map_height [[[lindex $maps 0] getMaster] getHeight]

# Channel width and the west edge of the array
set channel [expr {round($::env(DCU_BANK_CHANNEL) * $unit / $site_width) * $site_width}]
set array_width [expr {6 * $column_width + 3 * $channel}]
set array_west [expr {[$core xMin] + (([$core dx] - $array_width) / 2 / $site_width) * $site_width}]

# Column x positions: pin side east for even columns, west for odd ones
set columns {}
set x $array_west
for {set column 0} {$column < 6} {incr column} {
    lappend columns $x
    set x [expr {$x + $column_width + ($column % 2 == 0 ? $channel : 0)}]
}

# place_macro puts the pins of a turned or mirrored macro on their tracks, which can move it by part of a
# track pitch. Where that would take it out of the core or onto its neighbour, it goes a pitch further in.
proc dcu_place {inst x y orient} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    foreach shift [list 0 -$pitch $pitch [expr {-2 * $pitch}] [expr {2 * $pitch}]] {
        $inst setPlacementStatus PLACED
        set location [list [expr {$x / double($unit)}] [expr {($y + $shift) / double($unit)}]]
        if {[catch {place_macro -macro_name [$inst getName] -location $location -orientation $orient}]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
            $inst setPlacementStatus PLACED
            $inst setPlacementStatus FIRM
            return $box
        }
    }
    utl::error FLW 3 "No place on the tracks for [$inst getName] near [expr {$x / double($unit)}] [expr {$y / double($unit)}]"
}

# Tags against the core edge, map pairs stacked from it, the first bank of a pair lower in both rows. The
# pairs stand ten M4 pitches apart: abutted, the end pin of one broke M4 spacing to the other's obstruction.
set stack_gap [expr {10 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
foreach {row tag_list map_list} [list north [lrange $tags 0 3] [lrange $maps 0 3] south [lrange $tags 4 7] [lrange $maps 4 7]] {
    set north [expr {$row eq "north"}]
    set orient [expr {$north ? {R180 MX} : {MY R0}}]
    foreach tag $tag_list column {0 1 2 3} {
        set y [expr {$north ? [$core yMax] - $tag_height : [$core yMin]}]
        dcu_place $tag [lindex $columns $column] $y [lindex $orient [expr {$column % 2}]]
    }
    foreach {first second} $map_list column {4 5} {
        if {$north} { lassign [list $second $first] first second }
        set y [expr {$north ? [$core yMax] - $map_height : [$core yMin]}]
        set box [dcu_place $first [lindex $columns $column] $y [lindex $orient [expr {$column % 2}]]]
        set y [expr {$north ? [$box yMin] - $stack_gap - $map_height : [$box yMax] + $stack_gap}]
        dcu_place $second [lindex $columns $column] $y [lindex $orient [expr {$column % 2}]]
    }
}
