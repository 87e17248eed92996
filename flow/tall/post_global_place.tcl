# SCAN CHAINS
source $::env(DCU_FLOW)/post_global_place.tcl

# CORE RESET SYNCHRONIZER
source $::env(DCU_TALL_FLOW)/reset_sync.tcl

# SPARE CELLS AND REVISION TIES
source $::env(DCU_TALL_FLOW)/spares.tcl
