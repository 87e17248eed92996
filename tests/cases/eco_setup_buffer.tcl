# WEAK BUFFER ON A LATE NET
# rebuffer3476, a BUFx6f in SLVT, drives 49 loads in tag bank 4's write path, which had 105.8 ps of setup
# slack at SS in layout run 14. Swapped to a BUFx2 in RVT, it makes that path and others behind it miss
# setup at SS. Its two nets are routed again, which leaves a routed layout with real setup violations.
set buffer rebuffer3476
set weak_master BUFx2_ASAP7_75t_R
set database $::env(RESULTS_DIR)/5_3_fillcell.odb
set spef $::env(RESULTS_DIR)/5_3_eco_setup_buffer.spef
set corners {SS FF}

define_corners {*}$corners
foreach corner $corners libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DCU_SDC)
set_propagated_clock [all_clocks]

proc setup_slack {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach corner $::corners { read_spef -corner $corner $::spef }
    set slack [worst_slack -max -corner SS]
    puts [format "%s SS setup: worst %.1f ps, tns %.1f ps, %d ends" $label $slack \
        [total_negative_slack -max -corner SS] [sta::endpoint_violation_count max]]
    return $slack
}

set inst [$block findInst $buffer]
if {$inst eq "NULL"} { utl::error FLW 52 "No cell $buffer in $database" }
setup_slack before

# SWAP AND ROUTE
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets {}
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
}
$inst swapMaster [[ord::get_db] findMaster $weak_master]
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_setup_buffer_drc.rpt -verbose 1

set slack [setup_slack after]
report_checks -path_delay max -corner SS -digits 1 -fields {slew cap fanout}
if {$slack >= 0} { utl::error FLW 53 "Setup still met at SS with $buffer as $weak_master" }
write_db $database
