# WEAK BUFFER ON A LATE NET
# A strong buffer with many loads on a path with little setup margin at SS is turned into a BUFx2 in RVT, and
# its two nets are routed again, which leaves a routed layout with real setup violations. The buffer is chosen
# by query, so the case runs on any routed layout of the design.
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

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach corner $::corners { read_spef -corner $corner $::spef }
}

proc setup_slack {label} {
    set slack [worst_slack -max -corner SS]
    puts [format "%s SS setup: worst %.1f ps, tns %.1f ps, %d ends" $label $slack \
        [total_negative_slack -max -corner SS] [sta::endpoint_violation_count max]]
    return $slack
}

proc slack_through {inst} {
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -corner SS] 0]
    if {$path eq ""} { return "" }
    get_property $path slack
}

extract

# CHOICE OF THE BUFFER
# Each candidate is swapped to the weak buffer in the timer on the routed parasitics and back again. The one
# whose path then misses setup by most is taken. Clock buffers and the port buffers, which are dont_touch, are
# left out. So is a swap that breaks a slew or capacitance limit, since the ECO's limit repair would then
# resize the buffer first and leave its setup repair nothing to do.
set least_drive 6
set least_loads 24
set most_margin 100.0
set least_violation 10.0
set weak [[ord::get_db] findMaster $weak_master]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set candidates {}
set strong 0
foreach inst [$block getInsts] {
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_} [[$inst getMaster] getName] -> drive] || $drive < $least_drive} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch]} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < $least_loads} continue
    incr strong
    set slack [slack_through $inst]
    if {$slack eq "" || $slack > $most_margin} continue
    set master [$inst getMaster]
    $inst swapMaster $weak
    set weak_slack [slack_through $inst]
    set weak_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    $inst swapMaster $master
    if {$weak_limits ne $limits} continue
    if {$weak_slack ne "" && $weak_slack <= -$least_violation} {
        lappend candidates [list $weak_slack [$inst getName] [$master getName] $loads $slack]
    }
}
if {$candidates eq ""} {
    utl::error FLW 52 "No strong buffer would miss setup at SS by $least_violation ps as $weak_master within the slew and capacitance limits ($strong buffers checked)"
}
lassign [lindex [lsort -real -index 0 $candidates] 0] weak_slack buffer strong_master loads slack
set inst [$block findInst $buffer]
puts [format "before chosen %s (%s) driving %d loads on %s, of %d candidates among %d strong buffers" $buffer \
    $strong_master $loads [[[$inst findITerm Y] getNet] getName] [llength $candidates] $strong]
puts [format "before SS setup slack through it %.1f ps, estimated %.1f ps as %s" $slack $weak_slack $weak_master]
setup_slack before
report_checks -through [get_pins $buffer/Y] -path_delay max -corner SS -digits 1 -fields {slew cap fanout}

# SWAP AND ROUTE
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets {}
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
}
$inst swapMaster $weak
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_setup_buffer_drc.rpt -verbose 1

extract
set slack [setup_slack after]
report_checks -path_delay max -corner SS -digits 1 -fields {slew cap fanout}
if {$slack >= 0} { utl::error FLW 53 "Setup still met at SS with $buffer as $weak_master" }
write_db $database
