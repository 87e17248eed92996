# CELL LIBRARIES BY CORNER
# The files that the flow reads at its slow (SS) and fast (FF) corners, name for name and in its order, for the
# flavours of flow/config.mk, and the kit's typical set for TT. They are named one by one because the kit's FF
# SIMPLE RVT file of 211120 is a link to the one of 250407, so a name pattern reads that library twice.
proc corner_libraries {corner} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        set ao $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        set invbuf $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        set oa $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        set simple $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        set seq $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        switch $corner {
            SS - TT { lappend files $ao $invbuf $oa $seq $simple }
            FF { lappend files $ao $invbuf $oa $simple $seq }
            default { error "no cell libraries for corner $corner" }
        }
    }
    lappend files $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib
    return $files
}
