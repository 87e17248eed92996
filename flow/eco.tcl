# POST-ROUTE ECO
# A database with nothing to repair is passed on as it is, so that the layout stays exactly the same.
set input $::env(RESULTS_DIR)/5_3_fillcell.odb
set output $::env(RESULTS_DIR)/5_4_eco.odb
set record_file $::env(REPORTS_DIR)/5_4_eco.txt
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set corners {SS FF}

# LIBRARIES AND DATABASE
define_corners {*}$corners
foreach corner $corners libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $input
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# The functional constraints with scan enable left free, as in the repair after the tree, so that shift
# paths keep their hold repair. Port delays count from the routed tree's mean arrival, so they are read
# again here rather than the flow's copy, which holds the reference registers chosen after the tree.
set ::clock_tree_built 1
read_sdc $::env(DCU_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# NEIGHBOURS' REGISTERS
# A configuration may set DCU_NEIGHBOUR_LATENCY (ps): the neighbours' registers at our ports are then clocked
# that long after the source edge at the slow corner, and in proportion to our own mean register arrival at
# the fast corner, as our port check has them. Their port delays go in beside the constraints' own, so that
# the repair meets both. Only the sides that a neighbour later than our mean arrival makes harder are added:
# setup at the inputs against the slow corner's latency, hold at the outputs against the fast corner's.
if {[info exists ::env(DCU_NEIGHBOUR_LATENCY)]} {
    set interfaces {
        clk  input  400 {head?_req_valid head?_req_op* head?_req_addr* head?_req_tag*}
        clk  output 450 {head?_req_ready head?_deny_valid head?_deny_info*}
        clk  input  500 {media?_req_ready media?_cpl_valid media?_cpl_epoch}
        clk  output 550 {media?_req_valid media?_req_op* media?_req_addr* media?_req_tag* media?_req_hit media?_req_way* media?_req_dirty media?_req_epoch}
        clk  input  500 {zero_req_ready zero_cpl_valid}
        clk  output 550 {zero_req_valid zero_req_addr*}
        pclk input  4000 {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
        pclk output 4000 {apb_rdata* apb_ready apb_slverr apb_irq}
    }
    foreach clock {clk pclk} {
        set slow_latency($clock) $::env(DCU_NEIGHBOUR_LATENCY)
        set fast_latency($clock) [expr {$slow_latency($clock) * [mean_clock_arrival $clock FF] / [mean_clock_arrival $clock SS]}]
        create_clock -name neighbour_$clock -period [get_property [get_clocks $clock] period]
        set_clock_uncertainty -setup 35 [get_clocks neighbour_$clock]
        set_clock_uncertainty -hold 10 [get_clocks neighbour_$clock]
        utl::info FLW 95 [format "neighbours of %s at %.1f ps (SS) and %.1f ps (FF)" $clock $slow_latency($clock) $fast_latency($clock)]
    }
    foreach {clock direction budget patterns} $interfaces {
        if {$direction eq "input"} {
            set_input_delay -clock neighbour_$clock -max [expr {$slow_latency($clock) + $budget}] -add_delay [get_ports $patterns]
        } else {
            set_output_delay -clock neighbour_$clock -min [expr {-$fast_latency($clock)}] -add_delay [get_ports $patterns]
        }
    }
}

# Extraction and both corners' parasitics from it
proc dcu_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::corners { read_spef -corner $corner $spef }
}

# Slack and limit figures, and the count of each kind of violation
proc dcu_measure {} {
    set figures {}
    foreach corner $::corners {
        foreach side {max min} {
            dict set figures $corner $side worst [worst_slack -$side -corner $corner]
            dict set figures $corner $side tns [total_negative_slack -$side -corner $corner]
        }
    }
    dict set figures count setup [sta::endpoint_violation_count max]
    dict set figures count hold [sta::endpoint_violation_count min]
    dict set figures count slew [sta::max_slew_violation_count]
    dict set figures count capacitance [sta::max_capacitance_violation_count]
    dict set figures count fanout [sta::max_fanout_violation_count]
    return $figures
}

proc dcu_figure_lines {figures} {
    set lines {}
    foreach corner $::corners {
        foreach side {max min} name {setup hold} {
            lappend lines [format "%-6s %-3s worst %8.1f ps  tns %9.1f ps" $name $corner \
                [dict get $figures $corner $side worst] [dict get $figures $corner $side tns]]
        }
    }
    dict for {kind count} [dict get $figures count] {
        lappend lines [format "%-12s violations %d" $kind $count]
    }
    return $lines
}

# Failing ends of each corner, at most 20 a kind
proc dcu_failing_ends {} {
    set lines {}
    foreach corner $::corners {
        foreach side {max min} name {setup hold} {
            set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 20 \
                -endpoint_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack >= 0} continue
                lappend lines [format "  %-6s %-3s %8.1f ps  %s" $name $corner $slack [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $lines
}

proc dcu_failures {figures} {
    tcl::mathop::+ {*}[dict values [dict get $figures count]]
}

proc dcu_write_record {lines} {
    set channel [open $::record_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# TIMING AS ROUTED
dcu_extract $spef
set before [dcu_measure]
set record [list "input  [file tail $input]" "output [file tail $output]" \
    "timing [file tail $::env(DCU_SDC)] (DCU_SCAN_EN_FREE $::env(DCU_SCAN_EN_FREE)), corners $corners, extracted" "" "before"]
lappend record {*}[dcu_figure_lines $before] {*}[dcu_failing_ends]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1

if {[dcu_failures $before] == 0} {
    file copy -force $input $output
    lappend record "" "nothing to repair: the database is passed on unchanged"
    dcu_write_record $record
    exit
}

# PLACEMENT BEFORE THE REPAIR
# Each cell's master and origin, each pin box, and each net's pins, to find what the repair touched
proc dcu_box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc dcu_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [dcu_net_pins $net]
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    dict set pin_boxes [$bterm getName] [lmap bpin [$bterm getBPins] { dcu_box [$bpin getBBox] }]
}
set die [dcu_box [$block getDieArea]]

# REPAIR
# Cells keep their places and the logic and clock tree stay as they are, so the repair only sizes cells and
# adds buffers. The place-and-route tool's own options to that end come from the make include. So does the
# one that pads only the ends below the hold margin, since the tool otherwise pads ends that meet it too.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {[dict get $before count slew] + [dict get $before count capacitance] + [dict get $before count fanout] > 0} {
    repair_design
}
if {[dict get $before count setup] > 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp {*}$::env(DCU_ECO_SETUP_ARGS)
}
if {[dict get $before count hold] > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(DCU_ECO_HOLD_ARGS)
}

# LEGALIZING THE NEW CELLS
# Unchanged cells are locked, so that only added and resized cells move.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed {}
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Outline, pins and every cell that the repair left alone stay where they were
set touched_cells {}
foreach name [concat $added $resized] { dict set touched_cells $name 1 }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict exists $touched_cells $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $cells $name] 1]} { incr moved }
}
foreach bterm [$block getBTerms] {
    if {[lmap bpin [$bterm getBPins] { dcu_box [$bpin getBBox] }] ne [dict get $pin_boxes [$bterm getName]]} { incr moved }
}
if {$moved || [dcu_box [$block getDieArea]] ne $die} {
    utl::error FLW 40 "The repair moved $moved cells or pins that it did not change, or the outline"
}

# ROUTING THE TOUCHED NETS
# A net is routed again when its pins changed or one of its cells was added, resized or moved.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dcu_net_pins $net] ne [dict get $net_pins $name]} {
        dict set touched $name 1
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
            dict set touched $name 1
            break
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The gaps are filled before the route, as in the flow, so that the router sees the fillers' M1 shapes.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 42 "$name/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    utl::error FLW 41 "$drc_report has lines but no violation that could be read"
}
set antennas [check_antennas]

# TIMING AFTER THE REPAIR
dcu_extract $spef
set after [dcu_measure]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
write_db $output

# RECORD
lappend record "" "cells added [llength $added]"
foreach name $added { lappend record "  $name [[[$block findInst $name] getMaster] getName]" }
lappend record "cells resized [llength $resized]"
foreach name $resized {
    lappend record "  $name [lindex [dict get $cells $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
lappend record "cells removed [llength $removed]"
foreach name $removed { lappend record "  $name [lindex [dict get $cells $name] 0]" }
lappend record "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] { lappend record "  $name" }
lappend record "router violations after $violations" "antenna violations after $antennas" "" "after"
lappend record {*}[dcu_figure_lines $after] {*}[dcu_failing_ends]
dcu_write_record $record
if {[dcu_failures $after] > 0 || $violations > 0 || $antennas > 0} {
    utl::warn FLW 43 "The ECO leaves violations, see $record_file"
}
