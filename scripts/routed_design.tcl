# ROUTED DESIGN AT ONE CORNER
# Cells at DCU_CORNER, the routed DEF, the functional constraints with the tree built, and the flow's parasitics.
set corner $::env(DCU_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 1 }
read_sdc constraints/dcu_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DCU_SPEF)

# Every driver with a load must carry the flow's parasitics. Outputs that drive nothing have no wire to annotate.
set dangling [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads [llength [lsearch -all -exact [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr loads
        }
    }
    if {!$loads} { foreach driver $drivers { dict set dangling $driver 1 } }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr listed $count
    } elseif {[regexp {^\s+(\S+)/([^/]+)$} $line -> inst pin] && ![dict exists $dangling $inst/$pin]} {
        set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { lappend loaded $inst/$pin }
    }
}
verdict [expr {[regexp {Found \d+ unannotated} $annotation] && [llength $loaded] == 0}] \
    "parasitics annotate every driver with a load ([llength $loaded] without, [dict size $dangling] outputs drive nothing, $listed listed)"
