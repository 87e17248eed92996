# ROUTED LAYOUT BACK INTO A DATABASE
# A DEF keeps no dont_touch, so the list written before routing sets it again: the port buffers of the base
# layers and the spare gates and tie cells.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DCU_ROUTED_DEF)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SUPPLY PINS LAST
# The DEF puts the supply pins ahead of the signal pins, where the flow's grid added them last, and the
# abstract lists pins in the database's order. They are made again at the end, so that the abstract stays
# that of the base layers.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set signal [$bterm getSigType]
    set direction [$bterm getIoType]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $signal
    $bterm setIoType $direction
    $bterm setSpecial
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}

set channel [open $::env(DCU_DONT_TOUCH_LIST)]
set kept 0
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 61 "dont_touch cell $name is not in $::env(DCU_ROUTED_DEF)"
    }
    $inst setDoNotTouch 1
    incr kept
}
close $channel
utl::info FLW 62 "dont_touch set again on $kept cells"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
