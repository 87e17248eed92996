# SCAN FLOPS
# Every plain rising-edge flop becomes the scan flop of the same drive and name, with its enable on scan_en.
# The scan flop has two more pins, which odb's swapMaster refuses, so each flop is rebuilt in place. The two
# flops of each reset synchronizer have an asynchronous reset and no scan twin, and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 4 "$swapped flops rebuilt as scan flops"
