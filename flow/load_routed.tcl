# ROUTED LAYOUT BACK INTO A DATABASE
# A DEF keeps no dont_touch, so the list written before routing sets it again: the port buffers of the base
# layers and the spare gates and tie cells.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DCU_ROUTED_DEF)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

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
