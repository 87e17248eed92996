# HAND-OFF VIEWS
# One view a run: the LEF abstract, the constraints of one mode, or the port timing model of one corner.
set corner $::env(DCU_CORNER)
set handoff $::env(DCU_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DCU_ODB)
set ::clock_tree_built 1

switch $::env(DCU_VIEW) {
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff/dcu.lef
    }
    sdc {
        set mode $::env(DCU_MODE)
        read_sdc constraints/dcu_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $handoff/dcu_$mode.sdc
    }
    model {
        read_sdc constraints/dcu_func.sdc
        set_propagated_clock [all_clocks]
        read_spef $::env(DCU_SPEF)
        # The model's arcs start at the clock port, with no source latency of their own
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name dcu_$corner -cell_name dcu $handoff/dcu_$corner.lib
    }
}
