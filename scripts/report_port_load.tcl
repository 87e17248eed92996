# PORT DRIVERS' EFFECTIVE LOAD AGAINST THE PORT LOAD
# A report, not a check: for each output port named in DCU_LOAD_PORTS, the reduced model of its net (near
# capacitance C2, resistance Rpi, far capacitance C1) and the effective capacitance and delay that the timer
# takes for the port's driver at each load of DCU_LOADS (fF), rising and falling, late. It shows at which
# loads the timer drives a port net's whole load as one lumped capacitance rather than an effective one.
# The parasitics are read again after each new load, since the reduction takes the port's load in.
set corner $::env(DCU_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)
read_spef $::env(DCU_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dcu_func.sdc
set_propagated_clock [all_clocks]

# The driver of each port: the one output pin of a cell on the port's net, which bears the port's name
proc port_driver {port} {
    set net [get_nets -quiet $port]
    if {$net eq ""} { error "port $port has no net of its name" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "net $port has [llength $drivers] driving cell pins, not one" }
    return [lindex $drivers 0]
}

set ports $::env(DCU_LOAD_PORTS)
set drivers [dict create]
foreach port $ports {
    set pin [port_driver $port]
    set inst [get_full_name [get_cells -of_objects $pin]]
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    if {[llength $inputs] != 1} { error "driver $inst of $port has [llength $inputs] inputs, not one" }
    dict set drivers $port [list [get_full_name [lindex $inputs 0]] [get_full_name $pin] \
        [get_property [get_cells $inst] ref_name]]
}

puts [format "%-20s %-14s %-22s %7s %5s %8s %8s %8s %8s %8s" port driver cell load edge C2 Rpi C1 Ceff delay]
foreach load $::env(DCU_LOADS) {
    set_load $load [get_ports $ports]
    read_spef $::env(DCU_SPEF)
    foreach port $ports {
        lassign [dict get $drivers $port] from to cell
        sta::redirect_string_begin
        report_dcalc -from $from -to $to -max -digits 3
        set text [sta::redirect_string_end]
        set found 0
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^\S+ ([v^]) -> \S+ [v^]$} $line -> mark]} {
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set pi ""
            } elseif {$edge ne "" && [regexp {^Pi model C2=([0-9.]+) Rpi=([0-9.]+) C1=([0-9.]+), Ceff=([0-9.]+)$} $line -> c2 rpi c1 ceff]} {
                set pi [list $c2 $rpi $c1 $ceff]
            } elseif {$edge ne "" && [regexp {^Delay = ([0-9.]+)$} $line -> delay]} {
                if {$pi eq ""} { error "arc $edge of $to has no pi model line" }
                lassign $pi c2 rpi c1 ceff
                puts [format "%-20s %-14s %-22s %7.2f %5s %8.3f %8.3f %8.3f %8.3f %8.3f" $port \
                    [lindex [split $to /] 0] $cell $load $edge $c2 $rpi $c1 $ceff $delay]
                incr found
                set edge ""
            }
        }
        if {$found != 2} { puts $text; error "report_dcalc of $from to $to gave $found arcs with a pi model, not two" }
    }
}
