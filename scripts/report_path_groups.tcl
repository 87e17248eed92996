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
# Read as for the path report: parasitics first, since the port delays refer to the extracted arrivals.
read_spef $::env(DCU_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dcu_func.sdc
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

# GROUPS
# Each group is named by its start and end; an empty side is free.
set groups {
    "tag compare to write-back"   {}                                   {g_tag*.tag_bank.write_word*}
    "tag banks, any end"          {}                                   {g_tag*.tag_bank.*}
    "media ready to credit count" {media*_req_ready}                   {rsp_xbar.g_head*.count*}
    "media and zero inputs"       {media*_req_ready media*_cpl_* zero_req_ready zero_cpl_valid} {}
    "map read-modify-write"       {}                                   {g_map*.map_bank.write_word* g_map*.map_bank.entry_word* g_map*.map_bank.drain_word*}
    "map banks, any end"          {}                                   {g_map*.map_bank.*}
    "head inputs"                 {head*_req_valid head*_req_op* head*_req_addr* head*_req_tag*} {}
    "head outputs"                {}                                   {head*_req_ready head*_deny_*}
    "media and zero outputs"      {}                                   {media*_req_valid media*_req_op* media*_req_addr* media*_req_tag* media*_req_hit media*_req_way* media*_req_dirty media*_req_epoch zero_req_valid zero_req_addr*}
}

proc side {flag patterns} {
    if {![llength $patterns]} { return {} }
    set ports [get_ports -quiet $patterns]
    if {[llength $ports]} { return [list $flag $ports] }
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} { error "nothing matches $patterns" }
    list $flag $cells
}

puts "PATH GROUPS, func $corner, clk period [get_property [get_clocks clk] period] ps"
puts "(times in ps; launch is the start time with clock latency and clock to output, or the input delay)"
foreach {title from to} $groups {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay {*}[side -from $from] {*}[side -to $to] \
            -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "no $delay path in group $title" }
        puts [format "\n%s, %s" $title [expr {$delay eq "max" ? "setup" : "hold"}]]
        puts [format "%-50s %-54s %6s %8s %8s %8s %8s %8s" startpoint endpoint levels cell wire launch arrival slack]
        foreach path $paths { puts [path_row $path] }
    }
}
