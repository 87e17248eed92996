# HOLD BUFFER TAKEN OUT
# A hold buffer on an SRAM write data or address pin is taken out of the routed database, its two nets become
# one, and that net is routed again, which leaves a routed layout with a real hold violation for the ECO to
# find. The buffer is chosen by query, so the case runs on any routed layout of the design.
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

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach corner $::corners { read_spef -corner $corner $::spef }
}

proc hold_slack {label} {
    foreach corner $::corners {
        set path [lindex [find_timing_paths -to [get_pins $::pin] -path_delay min -corner $corner] 0]
        dict set slacks $corner [get_property $path slack]
        puts [format "%s %s hold at %s: %.1f ps, worst %.1f ps" $label $corner $::pin \
            [dict get $slacks $corner] [worst_slack -min -corner $corner]]
    }
    return [dict get $slacks FF]
}

extract

# CHOICE OF THE BUFFER
# The buffer's delay on the pin's worst FF hold path, taken from the pin's slack, estimates the slack without
# it. The joined net keeps most of the wire delay, so the routed slack comes out higher (by 10.6 ps in layout
# run 14), and the estimate must reach -15 ps.
set least_violation 15.0
set candidates {}
set padded 0
foreach inst [$block getInsts] {
    if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set load_pin [[$iterm getMTerm] getName]
        if {![string match fakeram_* [[$load getMaster] getName]]} continue
        if {![string match {wd_in\[*} $load_pin] && ![string match {addr_in\[*} $load_pin]} continue
        incr padded
        set sram_pin [$load getName]/$load_pin
        set path [lindex [find_timing_paths -to [get_pins $sram_pin] -path_delay min -corner FF] 0]
        if {$path eq ""} continue
        set arrival {}
        foreach point [get_property $path points] {
            dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} continue
        set slack [get_property $path slack]
        set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
        if {$slack - $delay <= -$least_violation} {
            lappend candidates [list [expr {$slack - $delay}] $name $sram_pin $slack $delay]
        }
    }
}
if {$candidates eq ""} {
    utl::error FLW 50 "No hold buffer on an SRAM write data or address pin would leave it $least_violation ps short of hold at FF ($padded pins checked)"
}
lassign [lindex [lsort -real -index 0 $candidates] 0] estimate buffer pin slack delay
set buffer_master [[[$block findInst $buffer] getMaster] getName]
puts [format "before chosen %s (%s) on %s, of %d candidates on %d padded SRAM pins" $buffer $buffer_master $pin \
    [llength $candidates] $padded]
puts [format "before FF hold slack %.1f ps, buffer delay %.1f ps, estimated slack without it %.1f ps" \
    $slack $delay $estimate]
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

extract
set slack [hold_slack after]
report_checks -to [get_pins $pin] -path_delay min -corner FF -digits 1
if {$slack >= 0} { utl::error FLW 51 "$pin still meets hold at FF without $buffer" }
write_db $database
