# The flow's floorplan repair runs before any stage sets the barred cells, and would move flops off LVT.
set_dont_use $::env(DONT_USE_CELLS)
