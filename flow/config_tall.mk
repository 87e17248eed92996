export DESIGN_NAME = dcu
export DESIGN_NICKNAME = dcu
export PLATFORM = asap7

export DCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DCU_FLOW = $(DCU_ROOT)/flow
export DCU_TALL_FLOW = $(DCU_ROOT)/flow/tall
export WORK_HOME ?= $(DCU_ROOT)/build/tall/flow

# SYNTHESIS
# The netlist comes from our own synthesis step; the flow only copies it.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/dcu.v
export SDC_FILE = $(DCU_ROOT)/constraints/dcu_func.sdc
export VERILOG_FILES = $(sort $(wildcard $(DCU_ROOT)/rtl/*.sv))
export DCU_SDC = $(SDC_FILE)
export DCU_SCAN_EN_FREE = 1

# LIBRARIES AND CORNERS
# The first flavour gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DCU_FLOW)/wire_rc.tcl

# FLOORPLAN
# The tall slot of the next controller, 160.70 by 321.40 um. The core keeps the square part's 2 um margins,
# snapped to whole sites and rows: 2,900 sites by 1,174 rows.
export DIE_AREA = 0 0 160.70 321.40
export CORE_AREA = 2.052 2.16 158.652 319.14
export DCU_BANK_CHANNEL = 26
export FOOTPRINT_TCL = $(DCU_TALL_FLOW)/pins.tcl
export PRE_FLOORPLAN_TCL = $(DCU_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DCU_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DCU_TALL_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DCU_TALL_FLOW)/tapcell.tcl
export PDN_TCL = $(DCU_FLOW)/pdn.tcl

# PLACEMENT
# Spare clusters and the revision ties are placed fixed after the scan stitch, before legalisation, and setup
# is repaired once before the tree.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DCU_TALL_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(DCU_TALL_FLOW)/post_resize.tcl
export SCAN_CHAINS = 8
export DCU_SCAN_SKIP_SPARES = 1
export DCU_SPARE_PITCH = 42

# CLOCK TREE
# The trunk is built first, from the west-edge pin to a branch point in the western middle-tier channel, and
# from there one branch to each tier; the tree builder then builds the leaves below each branch. The other
# settings are the grade's.
export PRE_CTS_TCL = $(DCU_TALL_FLOW)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCU_FLOW)/post_cts.tcl
export DCU_CLOCK_LATENCY = 320
export DCU_SRAM_CLOCK_LEAD = 20
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# DETAILED ROUTING
# Fillers and decaps go in before detailed routing, so that the router sees their M1 shapes, and the spare
# outputs are guarded. The spare ties, routed and held before global routing, are handed back afterwards.
export PRE_DETAIL_ROUTE_TCL = $(DCU_TALL_FLOW)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(DCU_TALL_FLOW)/post_route.tcl

# ECO AFTER ROUTING
# The neighbours' trees were built to 350 ps, while ours reads about 305 ps on the mean at the slow corner, so
# the port registers also meet the neighbours' clock in the repair on the routed layout (T7 missed by 6.0 ps
# at an input and 1.7 ps at an output).
export DCU_NEIGHBOUR_LATENCY = 350

# FINISHING
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DCU_FLOW)/layer_rc.tcl
