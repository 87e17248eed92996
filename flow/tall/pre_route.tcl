# FILLERS
source $::env(DCU_FLOW)/fill.tcl

# SPARE OUTPUTS
# No net reaches a spare's output yet, so the router could cover its pin with other nets' wiring. Each gets an
# M2 obstruction over its pin for the detailed route alone, so that its V1 access stays free, and the routing
# stage takes the obstructions off again afterwards. They go in after the placement check, which counts a
# cell under an obstruction as blocked.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set guarded 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
        set box [$iterm getBBox]
        odb::dbObstruction_create $block $m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr guarded
    }
}
utl::info FLW 87 "$guarded spare outputs guarded on M2"

# TIES HELD
# The router moves other nets' wiring even when it is fixed, so the tie and revision nets become special nets
# for the detailed route, their wiring turned shape by shape into special wires of the same geometry. This
# comes after the placement check, which counts special wiring over a cell with obstructions on M2 as a fault.
set channel [open $::env(RESULTS_DIR)/3_spare_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_shapes 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 82 "tie net $name is not routed" }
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
        incr held_shapes
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}
utl::info FLW 88 "[llength $names] tie and revision nets held with $held_shapes shapes"
