set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)
set kind [expr {[info exists ::env(DCU_PICTURE_KIND)] ? $::env(DCU_PICTURE_KIND) : "placed"}]
# Microns a pixel; the README's small picture takes a coarser one
set resolution [expr {[info exists ::env(DCU_PICTURE_RESOLUTION)] ? $::env(DCU_PICTURE_RESOLUTION) : 0.2}]

switch $kind {
    placed {
        # Cells, macros and pins, with the M9 straps faint on top
        set options {}
        foreach layer {M1 M2 M3 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 Pad} { lappend options -display_option [list Layers/$layer false] }
        save_image -resolution $resolution {*}$options $::env(DCU_PICTURE)
    }
    routed {
        # Signal wiring on M2 to M7, without the power straps above it
        set options {}
        foreach layer {M8 M9 V7 V8 Pad} { lappend options -display_option [list Layers/$layer false] }
        lappend options -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]
        save_image -resolution $resolution {*}$options $::env(DCU_PICTURE)
    }
    congestion {
        # Usage of the routing tracks after a trial global route, as a heat map over the placed cells
        set_global_routing_layer_adjustment M2-M7 0.25
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route -allow_congestion
        set options {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} { lappend options -display_option [list Layers/$layer false] }
        lappend options -display_option [list "Heat Maps/Routing Congestion" true]
        save_image -resolution $resolution {*}$options $::env(DCU_PICTURE)
    }
}
