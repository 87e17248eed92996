# TIES ROUTED FIRST, BACK INTO THE DATABASE
# The spares' tie nets and the revision nets were routed on M2 and M3 alone in a session of their own, and
# their wiring comes back with the DEF. The detailed routing stage holds it while it routes the rest. A DEF
# keeps no dont_touch, so the spare gates, the revision ties and their nets get it again, and so do the clock
# tree's buffers, which the repairs would otherwise move off LVT.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DCU_TIES_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The routing layers and their adjustments, which the floorplan stage set in the database, do not travel in
# a DEF: without them global routing took every layer up to M9.
source $::env(FASTROUTE_TCL)

set channel [open $::env(DCU_TIE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 82 "tie net $name is not routed" }
    $net setDoNotTouch 1
}
utl::info FLW 83 "[llength $names] tie and revision nets routed"

# DONT_TOUCH
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_sdfh_* $name]} continue
    if {![string match spare_* $name] && ![string match apb_regs.revision.* $name] && ![string match clkbuf_* $name]} continue
    $inst setDoNotTouch 1
    incr kept
}
utl::info FLW 84 "dont_touch set again on $kept cells"

write_db $::env(DCU_TIES_ODB)
