set misses 0

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

# OpenSTA can replace a port delay only where it has no reference pin, so the constraints are read as before the tree
set ::clock_tree_built 0
source scripts/routed_design.tcl

# NEIGHBOUR LATENCY
# The neighbours' trees were built to 350 ps at the slow corner. Their trees are of the kind and kit of ours, so
# at the fast corner we scale 350 ps by the ratio of our own mean register arrival there to that at SS, which
# the slow run leaves in DCU_ARRIVAL_FILE.
set arrival [mean_clock_arrival clk]
puts [format "mean register arrival of clk at %s: %.1f ps" $corner $arrival]
if {$corner eq "SS"} {
    set latency 350.0
    set file [open $::env(DCU_ARRIVAL_FILE) w]
    puts $file $arrival
    close $file
} else {
    if {[catch {open $::env(DCU_ARRIVAL_FILE)} file] || [scan [read $file] %f slow_arrival] != 1 || $slow_arrival <= 0} {
        verdict 0 "the slow corner's mean arrival can be read from $::env(DCU_ARRIVAL_FILE)"
        exit 1
    }
    set latency [expr {350.0 * $arrival / $slow_arrival}]
}
# A latency given in DCU_NEIGHBOUR_LATENCY (ps) stands instead, at either corner
if {[info exists ::env(DCU_NEIGHBOUR_LATENCY)]} { set latency $::env(DCU_NEIGHBOUR_LATENCY) }
puts [format "neighbour register latency at %s: %.1f ps" $corner $latency]

# PORT DELAYS AGAINST THE NEIGHBOURS
# A virtual clock stands for the clock source edge. The neighbour's register sees that edge $latency later,
# launches there, and the data then takes the budget outside before it reaches our input port. At an output the
# neighbour's register samples $latency after the edge and needs the data the budget ahead of that, and holds
# it for no time after. So, with the specification's budgets (the minimum budget is 0):
#   input:  -max latency + budget, -min latency
#   output: -max budget - latency, -min -latency
# Our own registers keep their propagated tree, counted from the same edge at the clock port.
create_clock -name neighbour_clk -period [get_property [get_clocks clk] period]
create_clock -name neighbour_pclk -period [get_property [get_clocks pclk] period]
foreach clock {neighbour_clk neighbour_pclk} {
    set_clock_uncertainty -setup 35 [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

set interfaces {
    head_in   neighbour_clk  input  400  {head?_req_valid head?_req_op* head?_req_addr* head?_req_tag*}
    head_out  neighbour_clk  output 450  {head?_req_ready head?_deny_valid head?_deny_info*}
    media_in  neighbour_clk  input  500  {media?_req_ready media?_cpl_valid media?_cpl_epoch}
    media_out neighbour_clk  output 550  {media?_req_valid media?_req_op* media?_req_addr* media?_req_tag* media?_req_hit media?_req_way* media?_req_dirty media?_req_epoch}
    zero_in   neighbour_clk  input  500  {zero_req_ready zero_cpl_valid}
    zero_out  neighbour_clk  output 550  {zero_req_valid zero_req_addr*}
    apb_in    neighbour_pclk input  4000 {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
    apb_out   neighbour_pclk output 4000 {apb_rdata* apb_ready apb_slverr apb_irq}
}
foreach {name clock direction budget patterns} $interfaces {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        unset_input_delay $ports
        set_input_delay -clock $clock -max [expr {$latency + $budget}] $ports
        set_input_delay -clock $clock -min $latency $ports
    } else {
        unset_output_delay $ports
        set_output_delay -clock $clock -max [expr {$budget - $latency}] $ports
        set_output_delay -clock $clock -min [expr {-$latency}] $ports
    }
}

# SLACK
# The worst path of each interface and check. Paths under a set_max_delay (the resets' and the crossings'
# bounds) are left out, since no port budget applies to them. Every interface must have constrained paths,
# and the worst one must start or end at the neighbour's clock, or the delays above did not take.
proc worst_path {direction ports delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
        if {[$end is_path_delay]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach {name clock direction budget patterns} $interfaces {
    set ports [get_ports $patterns]
    foreach delay $checks {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set end [worst_path $direction $ports $delay]
        if {$end eq ""} {
            verdict 0 "$name $check at $corner: constrained paths found"
            continue
        }
        set start [[$end path] start_path]
        if {$direction eq "input"} {
            set counts [regexp " $clock " [$start tag]]
            set where "from [get_full_name [$start pin]]"
        } else {
            set counts [expr {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $clock}]
            set where "to [get_full_name [$end pin]]"
        }
        set slack [sta::time_sta_ui [$end slack]]
        verdict $counts "$name $check at $corner: worst path counts from $clock"
        verdict [expr {$slack >= 0}] [format "%s %s at %s: worst slack %.1f ps %s" $name $check $corner $slack $where]
        report_checks [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $delay -format full_clock_expanded -digits 1
    }
}
exit [expr {$misses ? 1 : 0}]
