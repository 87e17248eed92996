# HOLD BUFFER TAKEN OUT
# hold9770 pads the write data of tag bank 6's SRAM (wd_in[33]) against its 50 ps hold time. In layout
# run 14 it gave 37.8 ps at FF, where that pin had 18.5 ps of hold slack, so without it the pin misses hold
# at FF (by 8.7 ps once routed). The buffer is taken out of the routed database, its two nets become one,
# and that net is routed again, which leaves a routed layout with a real hold violation for the ECO to find.
set buffer hold9770
set pin {g_tag[6].tag_bank.sram.memory/wd_in[33]}
set database $::env(RESULTS_DIR)/5_3_fillcell.odb
set spef $::env(RESULTS_DIR)/5_3_eco_hold_buffer.spef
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

proc hold_slack {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach corner $::corners { read_spef -corner $corner $::spef }
    foreach corner $::corners {
        set path [lindex [find_timing_paths -to [get_pins $::pin] -path_delay min -corner $corner] 0]
        dict set slacks $corner [get_property $path slack]
        puts [format "%s %s hold at %s: %.1f ps, worst %.1f ps" $label $corner $::pin \
            [dict get $slacks $corner] [worst_slack -min -corner $corner]]
    }
    return [dict get $slacks FF]
}

if {[$block findInst $buffer] eq "NULL"} { utl::error FLW 50 "No cell $buffer in $database" }
hold_slack before
report_checks -to [get_pins $pin] -path_delay min -corner FF -digits 1

# REMOVAL AND ROUTE
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_buffers $buffer
set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_hold_buffer_drc.rpt -verbose 1

set slack [hold_slack after]
report_checks -to [get_pins $pin] -path_delay min -corner FF -digits 1
if {$slack >= 0} { utl::error FLW 51 "$pin still meets hold at FF without $buffer" }
write_db $database
