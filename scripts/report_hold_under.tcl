set corner $::env(DCU_CORNER)
set mode [expr {[info exists ::env(DCU_MODE)] ? $::env(DCU_MODE) : "func"}]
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
# Read as for the path report: parasitics first, since the port delays refer to the extracted arrivals.
read_spef $::env(DCU_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dcu_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(DCU_SPEF)

proc ps {seconds} { sta::time_sta_ui $seconds }

# PATH ROW
# Levels, cell and wire delay from the first pin after the start, as in the path report
proc path_row {path} {
    set points [get_property $path points]
    set from_port [[get_property [lindex $points 0] pin] is_top_level_port]
    set previous [get_property [lindex $points 0] arrival]
    set launch $previous
    set levels 0
    set cell 0.0
    set wire 0.0
    set index 0
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$index == 1 && $from_port} {
            set launch $arrival
        } elseif {$index > 0} {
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
    format "%-50s %-54s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $levels $cell $wire $launch $previous [get_property $path slack]
}

# HOLD ENDPOINTS UNDER THE MARGIN
# Every hold endpoint of the corner whose slack is under DCU_HOLD_UNDER ps, worst first
set under $::env(DCU_HOLD_UNDER)
set paths [find_timing_paths -path_delay min -slack_max $under -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "HOLD ENDPOINTS UNDER $under PS, $mode $corner, clk period [get_property [get_clocks clk] period] ps"
puts [format "%-50s %-54s %6s %8s %8s %8s %8s %8s" startpoint endpoint levels cell wire launch arrival slack]
foreach path $paths { puts [path_row $path] }
puts "[llength $paths] endpoints"
