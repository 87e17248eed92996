# FILLERS BEFORE DETAILED ROUTING
filler_placement $::env(FILL_CELLS)
check_placement
