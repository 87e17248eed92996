export DESIGN_NAME = dcu
export DESIGN_NICKNAME = dcu
export PLATFORM = asap7

export DCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DCU_FLOW = $(DCU_ROOT)/flow
export WORK_HOME ?= $(DCU_ROOT)/build/flow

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
# The outline is fixed at RTL freeze: 52% starting utilization of the frozen RTL's synthesis area, square,
# with a 2 um margin, as the flow derived it then (core corners snapped to the rows). Later runs keep it.
export DIE_AREA = 0 0 227.26 227.26
export CORE_AREA = 2.052 2.16 225.234 225.18
export DCU_BANK_CHANNEL = 26
export FOOTPRINT_TCL = $(DCU_FLOW)/pins.tcl
export PRE_FLOORPLAN_TCL = $(DCU_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DCU_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DCU_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DCU_FLOW)/tapcell.tcl
export PDN_TCL = $(DCU_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DCU_FLOW)/post_global_place.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# LVT buffers only, no inverters, no double-spaced clock nets (they took the last tracks at the west end of
# the centre band, where the clock-gated queue entries sit), and a skew bound that leaves room for the SRAM
# clock buffers added after the tree, which clock each SRAM DCU_SRAM_CLOCK_LEAD ps ahead of the registers
# beside it. Delay stages at the root bring the registers' mean insertion delay to DCU_CLOCK_LATENCY ps at
# the slow corner; the estimate after the tree reads 5 to 14 ps above the extracted one. The aim leaves the
# latest sink 30 ps to the bound, since at 330 ps the estimate read 357.1 ps there (run 17). Port budgets
# follow the built tree, so the constraints are read again after it and repair runs there.
export PRE_CTS_TCL = $(DCU_FLOW)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCU_FLOW)/post_cts.tcl
export DCU_CLOCK_LATENCY = 320
# pclk's tree is aimed lower. On the layout with the mended APB handshake (run 16) the repair after the tree
# moved pclk's estimated insertion delay about 30 ps above its aim, to 362.8 ps at the latest pin, while
# clk's moved 2 ps.
export DCU_PCLK_LATENCY = 305
export DCU_SRAM_CLOCK_LEAD = 20
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# DETAILED ROUTING
# Fillers and decaps go in before detailed routing, so that the router sees their M1 shapes.
export PRE_DETAIL_ROUTE_TCL = $(DCU_FLOW)/fill.tcl

# FINISHING
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DCU_FLOW)/layer_rc.tcl
