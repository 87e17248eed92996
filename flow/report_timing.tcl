# ROUTED TIMING AT ONE CORNER AND MODE
# The extracted parasitics of the final database, with the constraints as sign-off reads them.
set corner $::env(DCU_CORNER)
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(DCU_ODB)
set ::clock_tree_built 1
read_sdc constraints/dcu_$::env(DCU_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(DCU_SPEF)

puts "CORNER $corner MODE $::env(DCU_MODE)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -clock clk
