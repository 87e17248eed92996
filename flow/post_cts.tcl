# INSERTION DELAY AND SRAM CLOCKS
# Latencies are set on nominal arrivals at the slow corner; the constraints, read again below, bring back the
# derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(DCU_FLOW)/scan_procs.tcl
source $::env(DCU_FLOW)/clock_latency.tcl
source $::env(DCU_FLOW)/sram_clocks.tcl

# SCAN CHAINS ON THE BUILT TREE
source $::env(DCU_FLOW)/scan_restitch.tcl
source $::env(DCU_FLOW)/port_buffers.tcl

# TIMING AFTER THE TREE
# Port delays count from the tree's mean arrival, which exists only now, so the constraints are read again
# before the flow's own repair, which SKIP_CTS_REPAIR_TIMING holds back for this.
set ::clock_tree_built 1
read_sdc $::env(DCU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold cells of the platform are barred with the other weak cells; one of them replaces two or three
# buffers on a link that is short of hold.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
