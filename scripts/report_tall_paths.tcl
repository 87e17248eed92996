set corner $::env(DCU_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND LAYOUT
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)

# CONSTRAINTS AND PARASITICS
# A routed layout is timed on its extracted parasitics with the built tree, as for the path report; a placed
# one on placement estimates with ideal clocks, as at the placement stage.
set routed [info exists ::env(DCU_SPEF)]
if {$routed} {
    read_spef $::env(DCU_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/dcu_func.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(DCU_SPEF)
} else {
    read_sdc constraints/dcu_func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# PATH ROW
# Levels, cell and wire delay from the first pin after the start
proc path_row {path} {
    set points [get_property $path points]
    set from_port [[get_property [lindex $points 0] pin] is_top_level_port]
    set previous [get_property [lindex $points 0] arrival]
    set levels 0
    set cell 0.0
    set wire 0.0
    set index 0
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$index > 0 && !($index == 1 && $from_port)} {
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $arrival - $previous}]
                incr levels
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
        }
        set previous $arrival
        incr index
    }
    format "%-44s %-50s %6d %8.1f %8.1f %8.1f %8.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $levels $cell $wire $previous [get_property $path slack]
}

# GROUPS
# The core reset to each group of gated ready and valid outputs, then the two stages of the join: the tag
# and map results into each head's join register, and the decide from it to the denial and media queues.
set groups {}
for {set head 0} {$head < 4} {incr head} {
    lappend groups "rst_n to head $head outputs" rst_n "head${head}_req_ready head${head}_deny_valid"
}
for {set head 0} {$head < 4} {incr head} {
    lappend groups "rst_n to media $head outputs" rst_n "media${head}_req_valid"
}
lappend groups "rst_n to zero outputs" rst_n zero_req_valid
lappend groups "results into the join registers" {} {rsp_xbar.join_*}
lappend groups "decide from the join registers" {rsp_xbar.join_*} {}

proc side {flag patterns} {
    if {![llength $patterns]} { return {} }
    set ports [get_ports -quiet $patterns]
    if {[llength $ports]} { return [list $flag $ports] }
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} { error "nothing matches $patterns" }
    list $flag $cells
}

puts "TALL PART PATHS, func $corner, [expr {$routed ? "routed" : "placed"}], clk period [get_property [get_clocks clk] period] ps"
puts "(times in ps; arrival at the end point, slack against the required time)"
foreach {title from to} $groups {
    set paths [find_timing_paths -path_delay max {*}[side -from $from] {*}[side -to $to] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no path in group $title" }
    puts [format "\n%s" $title]
    foreach path $paths { puts [path_row $path] }
}
puts "\nEND OF REPORT"
