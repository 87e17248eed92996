# WIRE ESTIMATES
# Clock nets route on M4 to M7, so their wires are estimated on M5 rather than by the platform's average
# clock wire, which has about 2.7 times M5's resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
