# SPARE GUARDS OFF, TIES BACK TO REGULAR WIRING
# The M2 obstructions over the spare outputs go, since a later metal change must route to those pins. The tie
# and revision nets' special wiring becomes regular wiring of the same shapes again: each wire and via is a
# path of its own, so the wiring stays where the first route put it.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}

set channel [open $::env(RESULTS_DIR)/3_spare_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set converted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} { utl::error FLW 85 "tie net $name is not held" }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set tech_via [$box getTechVia]
                if {$tech_via ne "NULL"} {
                    $encoder newPath [$tech_via getBottomLayer] ROUTED
                    $encoder addPoint $x $y
                    $encoder addTechVia $tech_via
                } else {
                    set via [$box getBlockVia]
                    $encoder newPath [$via getBottomLayer] ROUTED
                    $encoder addPoint $x $y
                    $encoder addVia $via
                }
                continue
            }
            set layer [$box getTechLayer]
            set width [$layer getWidth]
            set half [expr {$width / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            $encoder newPath $layer ROUTED
            if {[$box getDY] == $width && [$box getDX] > $width} {
                $encoder addPoint [expr {[$box xMin] + $half}] $y
                $encoder addPoint [expr {[$box xMax] - $half}] $y
            } elseif {[$box getDX] == $width && [$box getDY] > $width} {
                $encoder addPoint $x [expr {[$box yMin] + $half}]
                $encoder addPoint $x [expr {[$box yMax] - $half}]
            } else {
                # A patch keeps its own rectangle.
                $encoder addPoint $x $y
                $encoder addRect [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
            }
        }
        odb::dbSWire_destroy $special_wire
    }
    $encoder end
    $net clearSpecial
    incr converted
}
utl::info FLW 86 "$removed spare guards removed, $converted tie nets back to regular wiring"
