set misses 0
set corner $::env(DCU_CORNER)
set model_file $::env(DCU_MODEL)

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

proc stop {text} {
    verdict 0 $text
    exit 1
}

# LIBERTY MODEL
# Every line must be one of the forms below, so a line that the reader does not know fails the check.
if {[catch {open $model_file} file]} { stop "model $model_file can be read" }
set lines [split [read $file] \n]
close $file

set templates [dict create]
set arcs [dict create]
set pin_capacitance [dict create]
set stack {}
set pin ""
set number 0
set values ""
foreach line $lines {
    incr number
    if {$values ne ""} {
        if {[regexp {^\s*"([^"]*)",\s*\\$} $line -> row]} {
            lappend rows $row
            continue
        } elseif {[regexp {^\s*"([^"]*)"\);\s*$} $line -> row]} {
            lappend rows $row
            dict set group values [lmap row $rows { split $row , }]
            set values ""
            continue
        }
        stop "model line $number is parsed: $line"
    }
    if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
        lappend stack [list $kind $name]
        switch $kind {
            lu_table_template { set template [dict create] }
            pin { set pin $name }
            timing { set timing [dict create pin $pin related "" type "" early 0 tables {}] }
            default {
                if {[lindex $stack end-1 0] eq "timing"} { set group [dict create template $name] }
            }
        }
        continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
        if {![llength $stack]} { stop "model line $number closes a group that was opened" }
        lassign [lindex $stack end] kind name
        set stack [lrange $stack 0 end-1]
        switch $kind {
            lu_table_template { dict set templates $name $template }
            timing { dict lappend arcs $pin $timing }
            default {
                if {[lindex $stack end 0] eq "timing"} {
                    if {![dict exists $group values]} { stop "model table $kind of $pin has values (line $number)" }
                    dict set timing tables $kind $group
                }
            }
        }
        continue
    }
    if {[regexp {^\s*values\("([^"]*)",\s*\\$} $line -> row]} {
        set values open
        set rows [list $row]
        continue
    }
    if {[regexp {^\s*values\("([^"]*)"\);\s*$} $line -> row]} {
        dict set group values [list [split $row ,]]
        continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> key value]} {
        switch -glob [lindex $stack end 0],$key {
            lu_table_template,variable_* { dict set template $key $value }
            timing,related_pin { dict set timing related $value }
            timing,timing_type { dict set timing type $value }
            timing,sdf_cond { dict set timing early 1 }
            pin,capacitance { dict set pin_capacitance $pin $value }
        }
        continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
        if {[lindex $stack end 0] eq "lu_table_template" && [regexp {^index_\d$} $key]} {
            dict set template $key [split [string trim $value {"}] ,]
        }
        continue
    }
    stop "model line $number is parsed: $line"
}
if {[llength $stack]} { stop "model groups are all closed at the end of the file" }
if {![dict size $arcs]} { stop "model has timing arcs" }

# Linear interpolation along each axis, as a timer reads the table, and a bound on the error that it makes
# between characterised points: the spacing product times half the largest second difference nearby.
proc axis_position {index x} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} { return {0 0 0.0 0.0} }
    set at 0
    while {$at < $last - 1 && $x > [lindex $index $at+1]} { incr at }
    set low [lindex $index $at]
    set high [lindex $index $at+1]
    set fraction [expr {($x - $low) / ($high - $low)}]
    set curvature_span [expr {$fraction > 1e-9 && $fraction < 1 - 1e-9 ? ($x - $low) * ($high - $x) / 2.0 : 0.0}]
    return [list $at [expr {$at + 1}] $fraction $curvature_span]
}

proc second_difference {index values at} {
    set worst 0.0
    foreach start [list [expr {$at - 1}] $at] {
        if {$start < 0 || $start + 2 >= [llength $index]} continue
        lassign [lrange $index $start $start+2] x0 x1 x2
        lassign [lrange $values $start $start+2] y0 y1 y2
        set slope0 [expr {($y1 - $y0) / ($x1 - $x0)}]
        set slope1 [expr {($y2 - $y1) / ($x2 - $x1)}]
        set worst [expr {max($worst, abs(2.0 * ($slope1 - $slope0) / ($x2 - $x0)))}]
    }
    return $worst
}

proc table_lookup {table point} {
    set values [dict get $table values]
    set name [dict get $table template]
    if {$name eq "scalar"} { return [list [lindex $values 0 0] 0.0] }
    set template [dict get $::templates $name]
    set axes {}
    foreach axis {1 2} {
        if {![dict exists $template variable_$axis]} continue
        set variable [dict get $template variable_$axis]
        if {![dict exists $point $variable]} { error "no value for $variable" }
        lappend axes [dict get $template index_$axis] [dict get $point $variable]
    }
    if {[llength $axes] == 2} {
        lassign $axes index x
        set row [lindex $values 0]
        lassign [axis_position $index $x] low high fraction span
        set value [expr {[lindex $row $low] + $fraction * ([lindex $row $high] - [lindex $row $low])}]
        return [list $value [expr {$span * [second_difference $index $row $low]}]]
    }
    lassign $axes index1 x1 index2 x2
    lassign [axis_position $index1 $x1] low1 high1 fraction1 span1
    lassign [axis_position $index2 $x2] low2 high2 fraction2 span2
    set corners {}
    foreach i [list $low1 $high1] {
        set row [lindex $values $i]
        lappend corners [expr {[lindex $row $low2] + $fraction2 * ([lindex $row $high2] - [lindex $row $low2])}]
    }
    set value [expr {[lindex $corners 0] + $fraction1 * ([lindex $corners 1] - [lindex $corners 0])}]
    set error2 0.0
    foreach i [list $low1 $high1] { set error2 [expr {max($error2, [second_difference $index2 [lindex $values $i] $low2])}] }
    set column1 [lmap row $values { lindex $row $low2 }]
    set column2 [lmap row $values { lindex $row $high2 }]
    set error1 [expr {max([second_difference $index1 $column1 $low1], [second_difference $index1 $column2 $low1])}]
    return [list $value [expr {$span1 * $error1 + $span2 * $error2}]]
}

# Model arcs by key: PIN RELATED KIND TRANSITION SIDE, where KIND is setup, hold, clock (clock to output),
# combinational or insertion (clock tree), TRANSITION is that of the data pin (rise or fall) and SIDE max or min
set model [dict create]
set unchecked [dict create]
dict for {pin timings} $arcs {
    foreach timing $timings {
        set related [dict get $timing related]
        set type [dict get $timing type]
        set side [expr {[dict get $timing early] ? "min" : "max"}]
        switch -regexp -matchvar match $type {
            {^(setup|hold)_rising$} {
                set kind [lindex $match 1]
                set names {rise rise_constraint fall fall_constraint}
            }
            {^rising_edge$} {
                set kind clock
                set names {rise cell_rise fall cell_fall}
            }
            {^combinational$} {
                set kind combinational
                set names {rise cell_rise fall cell_fall}
            }
            {^(min|max)_clock_tree_path$} {
                set kind insertion
                set related $pin
                set side [lindex $match 1]
                set names {rise cell_rise fall cell_fall}
            }
            {^(min_pulse_width|minimum_period)$} {
                dict incr unchecked "$type tables"
                continue
            }
            default { stop "model arc $type of $pin is one that the check knows" }
        }
        foreach {transition table} $names {
            if {![dict exists $timing tables $table]} { stop "model arc $type of $pin from $related has $table" }
            set key [list $pin $related $kind $transition $side]
            if {[dict exists $model $key]} { stop "model arc $key stands once" }
            dict set model $key [dict get $timing tables $table]
        }
        foreach table {rise_transition fall_transition} {
            if {[dict exists $timing tables $table]} { dict incr unchecked "output $table tables" }
        }
    }
}
puts "model: [dict size $model] arc tables from $model_file"

# FLAT DESIGN
# The constraints are read as before the tree, so that port delays carry no reference pin and can be taken
# off, and without the driving cell, as the model was written. Uncertainty is no part of the model's arcs.
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach name {DCU_NETLIST DCU_SPEF} {
    if {![file readable $::env($name)]} { stop "$::env($name) can be read" }
}
read_verilog $::env(DCU_NETLIST)
link_design dcu
set ::clock_tree_built 0
set ::env(DCU_TIMING_MODEL) 1

# The resets' hold cut would also hide their early paths to outputs, which the model holds. It is kept out of
# the timer and applied to the hold checks below instead.
set hold_cut {}
rename set_false_path constrained_false_path
proc set_false_path {args} {
    if {[llength $args] == 3 && [lindex $args 0] eq "-hold" && [lindex $args 1] eq "-from"} {
        set from [lmap object [lindex $args 2] { get_full_name $object }]
        set inputs [lmap port [all_inputs] { get_full_name $port }]
        if {[llength $from] && [llength [lmap name $from { if {$name in $inputs} continue; set name }]] == 0} {
            lappend ::hold_cut {*}$from
            return
        }
    }
    set command [linsert $args 0 constrained_false_path]
    uplevel 1 $command
}
read_sdc constraints/dcu_func.sdc
rename set_false_path ""
rename constrained_false_path set_false_path
if {![llength $hold_cut]} { stop "the constraints cut the resets' hold" }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { set name [get_full_name $port]; if {$name in $clock_ports} continue; set name }]
set outputs [lmap port [all_outputs] { get_full_name $port }]

# EVALUATION POINTS
# Slews on every table's grid (0, 40, 80 and 160 ps are common to all), and the outputs' load once between
# grid points (the constraints' 4 fF) and once on it. The parasitics are read again after each new load,
# since the timer keeps the reduced wires of the earlier one.
set points {
    {clock_slew 40 data_slew 40 load 4}
    {clock_slew 160 data_slew 80 load 46.08}
}

proc set_point {point} {
    set_input_transition [dict get $point clock_slew] [get_ports $::clock_ports]
    set_input_transition [dict get $point data_slew] [get_ports $::data_inputs]
    set_load [dict get $point load] [get_ports $::outputs]
    read_spef $::env(DCU_SPEF)
}

proc transition_name {mark} { expr {$mark eq "^" ? "rise" : "fall"} }

proc keep {key value side} {
    if {![dict exists $::flat $key] || ($side eq "max" ? $value > [dict get $::flat $key] : $value < [dict get $::flat $key])} {
        dict set ::flat $key $value
    }
}

# Checks at registers from the data inputs. Inputs with paths to outputs are noted for the combinational arcs.
proc input_arcs {} {
    foreach port $::data_inputs {
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    if {[get_full_name [$end pin]] in $::outputs} {
                        dict set ::through_inputs $port 1
                        continue
                    }
                    if {[$end target_clk] eq "NULL" || ($side eq "min" && $port in $::hold_cut)} continue
                    set start [[$end path] start_path]
                    set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
                    set clock [get_name [$end target_clk]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set margin [sta::time_sta_ui [$end margin]]
                    if {$side eq "max"} {
                        keep [list $port $clock setup $transition max] [expr {$delay - $latency + $margin}] max
                    } else {
                        keep [list $port $clock hold $transition max] [expr {$latency + $margin - $delay}] max
                    }
                }
            }
        }
    }
}

# Input to output, launched by a clock of its own so that no exception between clk and pclk hides the path
proc through_arcs {} {
    foreach port [dict keys $::through_inputs] {
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set pin [get_full_name [$end pin]]
                    if {$pin ni $::outputs} continue
                    set delay [sta::time_sta_ui [$end data_arrival_time]]
                    keep [list $pin $port combinational [transition_name [$end end_transition]] $side] $delay $side
                }
            }
        }
    }
}

# Clock to output, once input delays are off and only registers launch
proc output_arcs {} {
    foreach port $::outputs {
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
                    -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint]
                foreach end $ends {
                    set clock [get_property $end startpoint_clock]
                    if {$clock in {"" NULL}} continue
                    keep [list $port [get_name $clock] clock $transition $side] [sta::time_sta_ui [$end data_arrival_time]] $side
                }
            }
        }
    }
}

# Insertion delay: earliest and latest arrival of each edge at the clock pins of the rising-edge registers
proc insertion_arcs {} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set half [expr {[get_property $clock period] / 2.0}]
        foreach pin [all_registers -rise_clock $name -clock_pins] {
            keep [list $name $name insertion rise min] [get_property $pin arrival_min_rise] min
            keep [list $name $name insertion rise max] [get_property $pin arrival_max_rise] max
            keep [list $name $name insertion fall min] [expr {[get_property $pin arrival_min_fall] - $half}] min
            keep [list $name $name insertion fall max] [expr {[get_property $pin arrival_max_fall] - $half}] max
        }
    }
}

# Checks with the constraints as written
set through_inputs [dict create]
set flat_points {}
foreach point $points {
    set flat [dict create]
    set_point $point
    input_arcs
    insertion_arcs
    lappend flat_points $flat
}

# Paths to outputs: from registers with every input delay off, then from the inputs on a clock of their own
foreach clock [all_clocks] { unset_input_delay -clock $clock [get_ports $data_inputs] }
create_clock -name model_launch -period [get_property [get_clocks clk] period]
set through_ports [get_ports [dict keys $through_inputs]]
set index 0
foreach point $points {
    set flat [lindex $flat_points $index]
    set_point $point
    output_arcs
    if {[llength $through_ports]} {
        set_input_delay 0 -clock model_launch $through_ports
        through_arcs
        unset_input_delay -clock model_launch $through_ports
    }
    lset flat_points $index $flat
    incr index
}

# COMPARISON
# The model's delay arcs and insertion delays are written without derates, and the parent's constraints derate
# them as any cell (0.95 early, 1.05 late, those of the block's own constraints), while its checks already hold
# them. Its load axis is the whole net, the pin's own capacitance included, which the parent's timer adds.
# Allowed: 0.5 ps or 1% of the figure, whichever is larger, as sign-off allows between a committed and a
# rebuilt Liberty view, plus the interpolation bound of the model's table at the point.
set derate {min 0.95 max 1.05}
set report [expr {[info exists ::env(DCU_MODEL_REPORT)] ? [open $::env(DCU_MODEL_REPORT) w] : ""}]
set compared 0
foreach point $points flat $flat_points {
    foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
        lassign $key pin related kind transition side
        set where "[join $key { }] at [join $point { }]"
        if {![dict exists $model $key]} {
            verdict 0 [format "%s: in flat timing only (%.2f ps)" $where [dict get $flat $key]]
            continue
        }
        if {![dict exists $flat $key]} {
            verdict 0 "$where: in the model only"
            continue
        }
        set lookup [dict create related_pin_transition [dict get $point clock_slew] \
            constrained_pin_transition [dict get $point data_slew] \
            input_net_transition [dict get $point [expr {$related in $clock_ports ? "clock_slew" : "data_slew"}]]]
        if {$kind in {clock combinational}} {
            if {![dict exists $pin_capacitance $pin]} { stop "model output $pin has a capacitance" }
            dict set lookup total_output_net_capacitance [expr {[dict get $point load] + [dict get $pin_capacitance $pin]}]
        }
        lassign [table_lookup [dict get $model $key] $lookup] expected bound
        if {$kind in {clock combinational insertion}} {
            set expected [expr {$expected * [dict get $derate $side]}]
            set bound [expr {$bound * [dict get $derate $side]}]
        }
        set actual [dict get $flat $key]
        set allowed [expr {max(0.5, 0.01 * abs($expected)) + $bound}]
        set gap [expr {$actual - $expected}]
        incr compared
        if {$report ne ""} {
            puts $report [format "%-90s model %9.2f flat %9.2f gap %7.2f allowed %6.2f" $where $expected $actual $gap $allowed]
        }
        if {abs($gap) > $allowed} {
            verdict 0 [format "%s: model %.2f ps, flat %.2f ps, gap %.2f ps over the %.2f ps allowed" $where $expected $actual $gap $allowed]
        }
    }
}
if {$report ne ""} { close $report }
dict for {what count} $unchecked { puts "not compared: $count $what" }
verdict [expr {$misses == 0 && $compared > 0}] "$compared arc figures of $model_file compared with flat timing at $corner, $misses outside their tolerance or on one side only"
exit [expr {$misses ? 1 : 0}]
