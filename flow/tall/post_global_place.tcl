# SCAN CHAINS
source $::env(DCU_FLOW)/post_global_place.tcl

# SPARE CELLS AND REVISION TIES
source $::env(DCU_TALL_FLOW)/spares.tcl
