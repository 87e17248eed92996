# PLACEMENT REVIEW AT THE SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
foreach lib [corner_libraries SS] { read_liberty $lib }
read_db $::env(DCU_ODB)
read_sdc $::env(DCU_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area

# Vt mix
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        dict incr counts $flavour
        incr total
    }
}
dict for {flavour count} $counts { puts [format "vt %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
