# MACRO PLACEMENT OF THE TALL PART
# Three tiers of four SRAM columns, centred across the core: tags T0 to T3 flush with the north core edge, map
# pairs M0/M1 to M6/M7 stacked at mid-height, tags T4 to T7 flush with the south core edge. In each tier the
# columns face each other in pairs across a channel that holds their bank controllers' registers, and the two
# pairs stand back to back. Every clock pin ends towards a band: north tier MX (pins west) or R180 (pins east),
# south tier R0 or MY, and in each map pair the lower bank as the north tier and the upper one as the south.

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

# Channel width and the west edge of the tiers
set channel [expr {round($::env(DCU_BANK_CHANNEL) * $unit / $site_width) * $site_width}]
set tier_width [expr {4 * $column_width + 2 * $channel}]
set tier_west [expr {[$core xMin] + (([$core dx] - $tier_width) / 2 / $site_width) * $site_width}]

# Column x positions: pins east for even columns, west for odd ones
set columns {}
set x $tier_west
for {set column 0} {$column < 4} {incr column} {
    lappend columns $x
    set x [expr {$x + $column_width + ($column % 2 == 0 ? $channel : 0)}]
}

# place_macro puts the pins of a turned or mirrored macro on their tracks, which can move it by part of a
# track pitch. Where that would take it out of the core, it goes a pitch further in.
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

set clock_south {R180 MX}
set clock_north {MY R0}

# NORTH AND SOUTH TIERS
foreach tag [lrange $tags 0 3] column {0 1 2 3} {
    dcu_place $tag [lindex $columns $column] [expr {[$core yMax] - $tag_height}] [lindex $clock_south [expr {$column % 2}]]
}
foreach tag [lrange $tags 4 7] column {0 1 2 3} {
    dcu_place $tag [lindex $columns $column] [$core yMin] [lindex $clock_north [expr {$column % 2}]]
}

# MIDDLE TIER
# The pair's banks stand ten M4 pitches apart: abutted, the end pin of one broke M4 spacing to the other's
# obstruction in the square part. The pair is centred on the core's height.
set stack_gap [expr {10 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
set pair_height [expr {2 * $map_height + $stack_gap}]
set pair_south [expr {[$core yMin] + ([$core dy] - $pair_height) / 2}]
foreach {lower upper} $maps column {0 1 2 3} {
    set box [dcu_place $lower [lindex $columns $column] $pair_south [lindex $clock_south [expr {$column % 2}]]]
    dcu_place $upper [lindex $columns $column] [expr {[$box yMax] + $stack_gap}] [lindex $clock_north [expr {$column % 2}]]
}
