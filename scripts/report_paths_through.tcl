# WORST PATHS THROUGH NAMED NETS
# At one corner and mode, with the final parasitics, the worst setup and hold path through each net listed in
# DCU_THROUGH_NETS, and the worst of all of them.
set corner $::env(DCU_CORNER)
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(DCU_ODB)
set ::clock_tree_built 1
read_sdc constraints/dcu_$::env(DCU_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(DCU_SPEF)

set channel [open $::env(DCU_THROUGH_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
puts "CORNER $corner MODE $::env(DCU_MODE)"

set worst_setup {}
set worst_hold {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "MISS  net $name is not in the layout"
        continue
    }
    foreach kind {max min} {
        set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "net $name $kind: no constrained path"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "net %-24s %s slack %.1f ps" $name $kind $slack]
        if {$kind eq "max" && ($worst_setup eq "" || $slack < [lindex $worst_setup 1])} { set worst_setup [list $name $slack] }
        if {$kind eq "min" && ($worst_hold eq "" || $slack < [lindex $worst_hold 1])} { set worst_hold [list $name $slack] }
    }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
    puts "MISS  no constrained path through the listed nets"
    exit 1
}
puts [format "worst setup through the nets: %.1f ps on %s" [lindex $worst_setup 1] [lindex $worst_setup 0]]
puts [format "worst hold through the nets: %.1f ps on %s" [lindex $worst_hold 1] [lindex $worst_hold 0]]
report_checks -through [get_nets [lindex $worst_setup 0]] -path_delay max -fields {slew cap fanout} -digits 1
report_checks -through [get_nets [lindex $worst_hold 0]] -path_delay min -fields {slew cap fanout} -digits 1
puts "PASS  paths reported through [llength $names] nets"
