# FUNCTIONAL ECO ON THE ROUTED DATABASE
set start $::env(DCU_ECO_START)
set patch $::env(DCU_ECO_PATCH)
set output $::env(RESULTS_DIR)/5_route.odb
set record_file $::env(REPORTS_DIR)/eco_functional.txt
set spef $::env(RESULTS_DIR)/eco_functional.spef
set corners {SS FF}

# LIBRARIES AND DATABASE
define_corners {*}$corners
foreach corner $corners libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $start
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# As in the post-route ECO of the layout flow: the functional constraints with scan enable free, read again
# so that port delays count from the routed tree.
set ::clock_tree_built 1
read_sdc $::env(DCU_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

proc dcu_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::corners { read_spef -corner $corner $spef }
}

proc dcu_figures {} {
    set lines {}
    foreach corner $::corners {
        foreach side {max min} name {setup hold} {
            lappend lines [format "%-6s %-3s worst %8.1f ps  tns %9.1f ps" $name $corner \
                [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        }
    }
    lappend lines [format "violations setup %d hold %d slew %d capacitance %d fanout %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $lines
}

# FROZEN LAYOUT
proc dcu_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [dcu_net_pins $net]
}
set die [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]

# A proof run stops once the logic is patched, and the proof needs no timing.
set proof [expr {[info exists ::env(DCU_ECO_PROOF)] ? $::env(DCU_ECO_PROOF) : ""}]
if {$proof eq ""} {
    dcu_extract $spef
    set record [list "start  $start" "output [file tail $output]" "patch  [file tail $patch]" "" "before"]
    lappend record {*}[dcu_figures]
}

# LOGIC PATCH
# The patch names new cells and nets, and finds the frozen nets that it keeps by the cell that drives them.
proc dcu_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 50 "no port $name" }
    return [$bterm getNet]
}

proc dcu_pin_net {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { utl::error FLW 51 "no cell $cell in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 52 "$cell/$pin is on no net" }
    return [$iterm getNet]
}

proc dcu_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { utl::error FLW 53 "net $name is already in the layout" }
    return [odb::dbNet_create $::block $name]
}

proc dcu_cell {name master} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { utl::error FLW 54 "no master $master" }
    odb::dbInst_create $::block $lib_master $name
}

proc dcu_connect {cell pin net} {
    if {[string is list $net] && [llength $net] == 1 && [$::block findNet $net] ne "NULL"} {
        set net [$::block findNet $net]
    }
    [[$::block findInst $cell] findITerm $pin] connect $net
}

# A changed register keeps its cell, name and scan connections, and its data input moves to the new cone.
set old_data {}
proc dcu_reconnect_data {cell net} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { utl::error FLW 55 "no register $cell in the layout" }
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} { lappend ::old_data [[$iterm getNet] getName] }
    $iterm disconnect
    if {[$::block findNet $net] ne "NULL"} { set net [$::block findNet $net] }
    $iterm connect $net
}

# A macro pin or an inner cell's pin moves to a new net, and its old net is swept if nothing else reads it.
proc dcu_reconnect_pin {cell pin net} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { utl::error FLW 61 "no cell $cell in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 62 "$cell has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { lappend ::old_data [[$iterm getNet] getName] }
    $iterm disconnect
    if {[$::block findNet $net] ne "NULL"} { set net [$::block findNet $net] }
    $iterm connect $net
}

# A net that is driven anew loses its old driver, which goes once it drives nothing else, and the driver's
# inputs are swept like an old cone.
proc dcu_cut_net {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { utl::error FLW 63 "no cell $cell in the layout" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { utl::error FLW 64 "$cell/$pin drives no net" }
    $iterm disconnect
    set drives 0
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set drives 1 }
    }
    if {!$drives} {
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend ::old_data [[$other getNet] getName] }
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

# The loads of a net driven anew move to a net that already computes its new function.
proc dcu_move_loads {from to} {
    if {[$::block findNet $to] ne "NULL"} { set to [$::block findNet $to] }
    if {[llength [$from getBTerms]]} { utl::error FLW 65 "[$from getName] drives a port and can't lose its loads" }
    foreach iterm [$from getITerms] {
        $iterm disconnect
        $iterm connect $to
    }
    odb::dbNet_destroy $from
}

# A new register is a scan flop with the clock and scan enable of a register of its own module, and it
# joins that register's scan chain right behind it.
proc dcu_register {name master reference output} {
    set base [$::block findInst $reference]
    if {$base eq "NULL"} { utl::error FLW 66 "no register $reference in the layout" }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { utl::error FLW 67 "no master $master" }
    # The layout's names hold the synthesis netlist's brackets escaped, and the new register's name follows.
    set inst [odb::dbInst_create $::block $lib_master [string map {[ \\[ ] \\]} $name]]
    foreach pin {CLK SE} { [$inst findITerm $pin] connect [[$base findITerm $pin] getNet] }

    # Repair can leave buffers or inverter pairs on a scan link, so the successor is searched through them
    # and the new register goes in front of it.
    set chain [[$base findITerm QN] getNet]
    set next {}
    set nets [list $chain]
    while {[llength $nets] && [llength $next] == 0} {
        set following {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set pin [[$iterm getMTerm] getName]
                set load [$iterm getInst]
                set cell [$load getName]
                if {$pin eq "SI" || ([string match scan_out_buffer_* $cell] && $pin eq "A")} {
                    lappend next $iterm
                    set chain $net
                } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    foreach driven [$load getITerms] {
                        if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} { lappend following [$driven getNet] }
                    }
                }
            }
        }
        set nets $following
    }
    if {[llength $next] != 1} { utl::error FLW 68 "$reference has [llength $next] scan successors" }
    set output [$::block findNet $output]
    [$inst findITerm SI] connect $chain
    [$inst findITerm QN] connect $output
    set next [lindex $next 0]
    $next disconnect
    $next connect $output
    lappend ::new_registers [$inst getName]
}

set new_registers {}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $patch

# DEAD GATES
# The old cones are swept from the registers' old data nets back, as long as a cell drives nothing.
proc dcu_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set swept {}
set queue $old_data
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [dcu_loads $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne {}} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [dcu_loads [$iterm getNet]]} {
                set others 1
            }
        }
        if {$others} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        lappend swept [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

if {$proof ne ""} {
    write_db $proof
    exit
}

# PLACING THE NEW CELLS
# Each new cell starts at the mean place of the placed cells on its nets, in rounds from the kept logic
# inward, and is then legalized with every other cell locked.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} { lappend new_cells $inst }
}
global_connect
set waiting $new_cells
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} { utl::error FLW 56 "[llength $still] new cells touch no placed cell" }
    set waiting $still
}

proc dcu_legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $::cells [$inst getName]] 1] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
dcu_legalize

# REPAIR
# The new logic is sized and buffered like the rest of the layout, with the place-and-route tool's own
# options from the make include, so that cells keep their places and the clock tree stays as it is.
# Slew and capacitance get a margin, since the new nets are timed on estimates until they are routed.
repair_design -slew_margin 20 -cap_margin 20
# The new logic is repaired to the setup margin that the layout flow met at sign-off, about 40 ps.
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_last_gasp {*}$::env(DCU_ECO_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(DCU_ECO_HOLD_ARGS)
dcu_legalize

# A frozen cell that the repair resized keeps its new size only where it still fits its place. The others
# return to their old size and place, and the new cells are legalized again around them.
set restored {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    lappend restored $name
}

# A cell resized in place that now reaches into a frozen neighbour, restored or kept, takes its old size too,
# since both are locked in the legalization and would stay overlapped.
set shrunk {}
set overlaps 1
while {$overlaps} {
    set overlaps 0
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [[$inst getMaster] getType] ne "CORE"} continue
        if {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y boxes} $rows {
        set boxes [lsort -integer -index 0 $boxes]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            if {[lindex $right 0] >= [lindex $left 1]} continue
            foreach side [list $left $right] {
                set inst [lindex $side 2]
                set master [lindex [dict get $cells [$inst getName]] 0]
                if {[[$inst getMaster] getName] eq $master} continue
                $inst swapMaster [[ord::get_db] findMaster $master]
                lappend shrunk [$inst getName]
                incr overlaps
                break
            }
        }
    }
}
if {[llength $restored] || [llength $shrunk]} { dcu_legalize }

# CHANGES
set added {}
set resized {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getLocation] ne [lindex [dict get $cells $name] 1]} {
        incr moved
    }
}
set removed {}
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
set outline [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
if {$moved || $outline ne $die} {
    utl::error FLW 57 "The ECO moved $moved cells that it did not change, or the outline"
}

# ROUTING THE TOUCHED NETS
set touched_cells {}
foreach name [concat $added $resized] { dict set touched_cells $name 1 }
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 58 "$name/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_functional_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    utl::error FLW 59 "$drc_report has lines but no violation that could be read"
}
set antennas [check_antennas]

# TIMING AFTER THE ECO
dcu_extract $spef
write_db $output

lappend record "" "cells added [llength $added]"
foreach name $added { lappend record "  $name [[[$block findInst $name] getMaster] getName]" }
lappend record "registers added [llength $new_registers]"
foreach name $new_registers {
    set inst [$block findInst $name]
    lappend record "  $name [[$inst getMaster] getName] clock [[[$inst findITerm CLK] getNet] getName]"
}
lappend record "cells resized [llength $resized]"
foreach name $resized {
    lappend record "  $name [lindex [dict get $cells $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
lappend record "cells restored to their size and place after the repair moved them [llength $restored]"
foreach name $restored { lappend record "  $name" }
lappend record "cells resized in place that took their old size again beside a restored cell [llength $shrunk]"
foreach name $shrunk { lappend record "  $name" }
lappend record "cells removed [llength $removed]"
foreach name $removed { lappend record "  $name [lindex [dict get $cells $name] 0]" }
lappend record "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] { lappend record "  $name" }
lappend record "router violations after $violations" "antenna violations after $antennas" "" "after"
lappend record {*}[dcu_figures]
set channel [open $record_file w]
puts $channel [join $record \n]
close $channel
puts [join $record \n]
if {$violations > 0 || $antennas > 0 || [sta::endpoint_violation_count max] > 0 || [sta::endpoint_violation_count min] > 0} {
    utl::warn FLW 60 "The ECO leaves violations, see $record_file"
}
