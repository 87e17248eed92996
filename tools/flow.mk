# SYNTHESIS AND LAYOUT COMMANDS
# Included by the top Makefile. Synthesis runs gatesyn on tools/synth.tcl, and the OpenROAD flow scripts run
# on laypnr from the gatesyn netlist.

DCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(DCU_ROOT)/build/flow
FLOW_CONFIG ?= $(DCU_ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dcu/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dcu/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dcu/base
HANDOFF ?= $(DCU_ROOT)/build/handoff
PYTHON_EXE ?= /opt/eda/bin/python
STAMPS = $(FLOW_WORK)/stamps
INGRESS_DEPTH ?= 4
THREADS ?= 8
CPUS ?= 0-7
RTL_FILES ?= $(sort $(wildcard $(DCU_ROOT)/rtl/*.sv))
LAYPNR = taskset -c $(CPUS) laypnr -threads $(THREADS) -exit

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,\
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and flops stay LVT. The platform overwrites DONT_USE_CELLS unless make is given it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_R DFF*_SL

# The netlist and constraints go straight into the flow's results, and -o keeps the flow from redoing synthesis.
LAYOUT = taskset -c $(CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(RTL_FILES)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth synth-units floorplan place cts grt route finish place-def check-floorplan early-def layout-picture \
	place-report place-congestion clock-report final-report power-sources route-def pictures handoff FORCE

# STAGE STAMPS
# A stage restarts when the content of its inputs changes, whatever their dates. Each stamp holds a digest of
# one stage's inputs and is rewritten only when that digest changes; a change then removes the stage's first
# database, so that the flow redoes the stage and everything after it.
config_section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 == "\# $(1)") } keep' $(FLOW_CONFIG)
config_head = awk '/^\# PLACEMENT$$/ { exit } { print }' $(FLOW_CONFIG)
define stage_stamp
	@mkdir -p $(STAMPS)
	@{ $(2); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; rm -f $(addprefix $(FLOW_RESULTS)/,$(1)); echo "inputs changed: $(notdir $@) starts again"; fi
endef

FLOORPLAN_HOOKS = $(addprefix $(DCU_ROOT)/flow/,dont_use.tcl scan_replace.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl layer_rc.tcl wire_rc.tcl) $(FLOORPLAN_EXTRA_HOOKS)
PLACE_HOOKS = $(addprefix $(DCU_ROOT)/flow/,post_global_place.tcl scan_procs.tcl scan_stitch.tcl) $(PLACE_EXTRA_HOOKS)
CTS_HOOKS = $(addprefix $(DCU_ROOT)/flow/,cts_prepare.tcl post_cts.tcl clock_latency.tcl port_buffers.tcl sram_clocks.tcl scan_restitch.tcl scan_procs.tcl) $(CTS_EXTRA_HOOKS)
ROUTE_HOOKS = $(addprefix $(DCU_ROOT)/flow/,fill.tcl) $(ROUTE_EXTRA_HOOKS)
ECO_HOOKS = $(addprefix $(DCU_ROOT)/flow/,eco.tcl wire_rc.tcl)
FINISH_HOOKS = $(addprefix $(DCU_ROOT)/flow/,layer_rc.tcl)

$(STAMPS)/synth: FORCE
	$(call stage_stamp,1_2_yosys.v,cat $(RTL_FILES) $(DCU_ROOT)/tools/synth.tcl $(DCU_ROOT)/constraints/*.sdc; echo $(INGRESS_DEPTH) $(notdir $(RTL_FILES)) $(DCU_CLK_PERIOD))

$(STAMPS)/floorplan: $(FLOW_RESULTS)/1_2_yosys.v FORCE
	$(call stage_stamp,1_synth.odb,cat $< $(DCU_ROOT)/constraints/*.sdc $(FLOORPLAN_HOOKS); $(config_head); echo '$(DONT_USE)')

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stage_stamp,3_1_place_gp_skip_io.odb,cat $(PLACE_HOOKS); $(call config_section,PLACEMENT))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stage_stamp,4_1_cts.odb,cat $(CTS_HOOKS); $(call config_section,CLOCK TREE))

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call stage_stamp,5_1_grt.odb,$(call config_section,GLOBAL ROUTING))

$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call stage_stamp,5_2_route.odb,cat $(ROUTE_HOOKS); $(call config_section,DETAILED ROUTING))

$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call stage_stamp,5_4_eco.odb,cat $(ECO_HOOKS) $(DCU_ROOT)/constraints/*.sdc; $(call config_section,ECO AFTER ROUTING); echo '$(DONT_USE) $(ECO_SETUP_ARGS) $(ECO_HOLD_ARGS)')

$(STAMPS)/finish: $(STAMPS)/eco FORCE
	$(call stage_stamp,6_1_fill.odb 6_1_merged.gds,cat $(FINISH_HOOKS); $(call config_section,FINISHING))

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/synth
	printf '%s\n' $(RTL_FILES) > $(FLOW_WORK)/synth/files.f
	cd $(DCU_ROOT) && taskset -c $(CPUS) gatesyn tools/synth.tcl $(FLOW_WORK)/synth/dcu.v $(INGRESS_DEPTH) $(FLOW_WORK)/synth/files.f flat $(SYNTH_LIBS) \
		> $(FLOW_WORK)/synth/synth.log 2>&1 || (tail -30 $(FLOW_WORK)/synth/synth.log; exit 1)
	cp $(FLOW_WORK)/synth/dcu.v $@
	cp $(DCU_ROOT)/constraints/dcu_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Cell counts by unit, from a build that keeps the units' borders
synth-units:
	mkdir -p $(FLOW_WORK)/synth
	printf '%s\n' $(RTL_FILES) > $(FLOW_WORK)/synth/units.f
	cd $(DCU_ROOT) && taskset -c $(CPUS) gatesyn tools/synth.tcl $(FLOW_WORK)/synth/units_$(INGRESS_DEPTH).v $(INGRESS_DEPTH) $(FLOW_WORK)/synth/units.f units $(SYNTH_LIBS) \
		> $(FLOW_WORK)/synth/units_$(INGRESS_DEPTH).log 2>&1 || (tail -30 $(FLOW_WORK)/synth/units_$(INGRESS_DEPTH).log; exit 1)

# LAYOUT STAGES
floorplan: $(STAMPS)/floorplan
	cd $(DCU_ROOT) && $(LAYOUT) floorplan

place: $(STAMPS)/place
	cd $(DCU_ROOT) && $(LAYOUT) place

cts: $(STAMPS)/cts
	cd $(DCU_ROOT) && $(LAYOUT) cts

grt: $(STAMPS)/grt
	cd $(DCU_ROOT) && $(LAYOUT) grt

route: $(STAMPS)/route
	cd $(DCU_ROOT) && $(LAYOUT) route

finish: $(STAMPS)/finish $(FLOW_RESULTS)/5_4_eco.odb
	cd $(DCU_ROOT) && $(LAYOUT) finish

# POST-ROUTE ECO
# The flow's route stage ends in 5_3_fillcell.odb and copies it to 5_route.odb, which the finishing stage
# reads. The ECO reads the first and writes 5_4_eco.odb, which replaces 5_route.odb only where the two
# differ, so an ECO that finds nothing to repair leaves the finishing stage and the layout as they were.
.PHONY: eco eco-case

eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(STAMPS)/route FORCE
	cd $(DCU_ROOT) && $(LAYOUT) $@

# laypnr's repair moves neighbours, rebuilds logic and pads ends that meet hold unless told not to.
ECO_SETUP_ARGS = -skip_remap -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	cd $(DCU_ROOT) && DCU_ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" DCU_ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
		$(LAYOUT) run RUN_SCRIPT=$(DCU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
		|| (tail -30 $(FLOW_LOGS)/5_4_eco.log; exit 1)
	touch $@
	cat $(FLOW_REPORTS)/5_4_eco.txt
	cmp -s $@ $(FLOW_RESULTS)/5_route.odb || cp $@ $(FLOW_RESULTS)/5_route.odb

# Test cases of the ECO in tests/cases: a routed layout damaged on purpose, on a copy, never the flow's own
ECO_CASE ?= eco_hold_buffer

eco-case:
	test "$(realpath $(FLOW_WORK))" != "$(realpath $(DCU_ROOT)/build/flow)"
	cd $(DCU_ROOT) && $(LAYOUT) $(FLOW_RESULTS)/5_3_fillcell.odb
	cd $(DCU_ROOT) && $(LAYOUT) run RUN_SCRIPT=$(DCU_ROOT)/tests/cases/$(ECO_CASE).tcl RUN_LOG_NAME_STEM=5_3_$(ECO_CASE) > /dev/null \
		|| (tail -30 $(FLOW_LOGS)/5_3_$(ECO_CASE).log; exit 1)
	grep -E '^(before|after) ' $(FLOW_LOGS)/5_3_$(ECO_CASE).log

# OpenROAD and signoff read the layout as DEF
place-def: $(FLOW_WORK)/dcu_placed.def
$(FLOW_WORK)/dcu_placed.def: $(FLOW_RESULTS)/3_place.odb
	cd $(DCU_ROOT) && FLOW_DEF_IN=$< FLOW_DEF_OUT=$@ taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/tools/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1

early-def: place-def

route-def: $(FLOW_WORK)/dcu_grt.def
$(FLOW_WORK)/dcu_grt.def: $(FLOW_RESULTS)/5_1_grt.odb
	cd $(DCU_ROOT) && FLOW_DEF_IN=$< FLOW_DEF_OUT=$@ taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/tools/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1

check-floorplan: $(FLOW_WORK)/dcu_placed.def
	cd $(DCU_ROOT) && DCU_DEF=$< FLOW_HOME=$(FLOW_HOME) taskset -c $(CPUS) openroad -exit -no_init scripts/check_floorplan.tcl

# PICTURES
layout-picture: $(FLOW_WORK)/dcu_placed.def
	mkdir -p $(FLOW_WORK)/pictures
	cd $(DCU_ROOT) && DCU_DEF=$< FLOW_HOME=$(FLOW_HOME) DCU_PICTURE=$(FLOW_WORK)/pictures/placed.png QT_QPA_PLATFORM=offscreen \
		taskset -c $(CPUS) openroad -exit -no_init scripts/layout_picture.tcl

pictures: layout-picture $(FLOW_RESULTS)/6_final.def
	cd $(DCU_ROOT) && DCU_DEF=$(FLOW_WORK)/dcu_placed.def DCU_PICTURE_KIND=congestion FLOW_HOME=$(FLOW_HOME) \
		DCU_PICTURE=$(FLOW_WORK)/pictures/congestion.png QT_QPA_PLATFORM=offscreen \
		taskset -c $(CPUS) openroad -threads $(THREADS) -exit -no_init scripts/layout_picture.tcl > $(FLOW_WORK)/pictures/congestion.log 2>&1
	cd $(DCU_ROOT) && DCU_DEF=$(FLOW_RESULTS)/6_final.def DCU_PICTURE_KIND=routed FLOW_HOME=$(FLOW_HOME) \
		DCU_PICTURE=$(FLOW_WORK)/pictures/routed.png QT_QPA_PLATFORM=offscreen \
		taskset -c $(CPUS) openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_WORK)/pictures/routed.log 2>&1

# REPORTS
# Slow-corner paths, Vt mix and area of the placed database
place-report: $(FLOW_RESULTS)/3_place.odb
	cd $(DCU_ROOT) && DCU_ODB=$< DCU_SDC=$(FLOW_RESULTS)/3_place.sdc DCU_SCAN_EN_FREE=1 FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/flow/report_place.tcl > $(FLOW_WORK)/place_report.txt 2>&1
	grep -E "^(tns|wns|worst slack)|^vt " $(FLOW_WORK)/place_report.txt

# Congestion of a trial global route on the placed database
place-congestion: $(FLOW_RESULTS)/3_place.odb
	cd $(DCU_ROOT) && DCU_ODB=$< DCU_CONGESTION=$(FLOW_WORK)/place_congestion.rpt \
		$(LAYPNR) $(DCU_ROOT)/flow/congestion.tcl > $(FLOW_WORK)/place_congestion.log 2>&1
	grep -A12 "Final congestion report" $(FLOW_WORK)/place_congestion.log

# Insertion delay and skew of the built tree at the slow and fast corners
clock-report: $(FLOW_RESULTS)/4_cts.odb
	for corner in SS FF; do \
		status=0; \
		cd $(DCU_ROOT) && DCU_ODB=$< DCU_SDC=$(DCU_ROOT)/constraints/dcu_func.sdc DCU_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			DCU_FLOW=$(DCU_ROOT)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/flow/report_clock.tcl > $(FLOW_WORK)/clock_report_$$corner.txt 2>&1 || status=1; \
		grep -E "^CORNER|^(derated|nominal) |^(PASS|MISS) " $(FLOW_WORK)/clock_report_$$corner.txt; \
		[ $$status = 0 ] || exit 1; \
	done

# Routed timing of the final database, each corner and mode in a run of its own
final-report: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(FLOW_WORK)/final
	for mode in func shift; do for corner in SS FF; do \
		cd $(DCU_ROOT) && DCU_ODB=$< DCU_SPEF=$(FLOW_RESULTS)/6_final.spef DCU_CORNER=$$corner DCU_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
			$(LAYPNR) $(DCU_ROOT)/flow/report_timing.tcl > $(FLOW_WORK)/final/timing_$${mode}_$$corner.txt 2>&1 || exit 1; \
		grep -E "^CORNER|^(tns|wns|worst slack)" $(FLOW_WORK)/final/timing_$${mode}_$$corner.txt; \
	done; done
	status=0; cd $(DCU_ROOT) && DCU_ODB=$< DCU_SPEF=$(FLOW_RESULTS)/6_final.spef DCU_SDC=$(DCU_ROOT)/constraints/dcu_func.sdc DCU_CORNER=SS \
		FLOW_HOME=$(FLOW_HOME) DCU_FLOW=$(DCU_ROOT)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(LAYPNR) $(DCU_ROOT)/flow/report_clock.tcl > $(FLOW_WORK)/final/clock_SS.txt 2>&1 || status=1; \
		grep -E "^CORNER|^(derated|nominal|bank) |^(PASS|MISS) " $(FLOW_WORK)/final/clock_SS.txt; [ $$status = 0 ]

# Feed points of the parent's bumps, for the [power] table of the sign-off configuration
POWER_SOURCES ?= signoff/dcu_power.toml
power-sources: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(FLOW_WORK)/final
	cd $(DCU_ROOT) && DCU_DEF=$< DCU_SOURCES=$(DCU_ROOT)/$(POWER_SOURCES) FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(CPUS) openroad -exit -no_init flow/power_sources.tcl > $(FLOW_WORK)/final/power_sources.log 2>&1
	grep FLW-0030 $(FLOW_WORK)/final/power_sources.log

# HAND-OFF VIEWS
# Each corner's port timing model is written in a run of its own, since a run with several corners gives every
# view the slow clock-to-output, and from constraints without the driving cell, which the model would count
# into every arc.
HANDOFF_CORNERS = SS TT FF

handoff: $(HANDOFF)/dcu.gds $(HANDOFF)/dcu.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcu_$(corner).lib) \
	$(HANDOFF)/dcu.v $(HANDOFF)/dcu.spef $(HANDOFF)/dcu_func.sdc $(HANDOFF)/dcu_shift.sdc

$(HANDOFF)/dcu.gds: $(FLOW_RESULTS)/6_final.gds $(DCU_ROOT)/flow/gds_pins.py
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) $(DCU_ROOT)/flow/gds_pins.py $< $@

$(HANDOFF)/dcu.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcu.spef: $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcu.lef: $(FLOW_RESULTS)/6_final.odb $(DCU_ROOT)/flow/write_views.tcl $(DCU_ROOT)/flow/libraries.tcl
	mkdir -p $(HANDOFF)
	cd $(DCU_ROOT) && DCU_ODB=$< DCU_VIEW=abstract DCU_CORNER=SS DCU_HANDOFF=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) $(DCU_ROOT)/flow/write_views.tcl > $(HANDOFF)/abstract.log 2>&1 || (tail -20 $(HANDOFF)/abstract.log; exit 1)

$(HANDOFF)/dcu_func.sdc $(HANDOFF)/dcu_shift.sdc: $(HANDOFF)/dcu_%.sdc: $(FLOW_RESULTS)/6_final.odb $(DCU_ROOT)/constraints/dcu_%.sdc $(DCU_ROOT)/flow/write_views.tcl \
		$(DCU_ROOT)/flow/libraries.tcl
	mkdir -p $(HANDOFF)
	cd $(DCU_ROOT) && DCU_ODB=$< DCU_VIEW=sdc DCU_MODE=$* DCU_CORNER=SS DCU_HANDOFF=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) $(DCU_ROOT)/flow/write_views.tcl > $(HANDOFF)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF)/sdc_$*.log; exit 1)

# laypnr times the inputs of a gate that carry one signal as switching together, and sign-off's timer does not.
# At SS that moved the model's arcs by up to 45 ps from sign-off's flat timing, so the model is written without it.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcu_$(corner).lib): $(HANDOFF)/dcu_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(DCU_ROOT)/flow/write_views.tcl \
		$(DCU_ROOT)/flow/libraries.tcl
	mkdir -p $(HANDOFF)
	printf 'set_joint_inputs 0\nsource $(DCU_ROOT)/flow/write_views.tcl\n' > $(HANDOFF)/model_$*.tcl
	cd $(DCU_ROOT) && DCU_ODB=$< DCU_SPEF=$(FLOW_RESULTS)/6_final.spef DCU_VIEW=model DCU_CORNER=$* DCU_HANDOFF=$(HANDOFF) \
		DCU_TIMING_MODEL=1 FLOW_HOME=$(FLOW_HOME) $(LAYPNR) $(HANDOFF)/model_$*.tcl > $(HANDOFF)/model_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF)/model_$*.log; exit 1)

# Committed copies of the views, which sign-off compares with a new build
VIEWS = dcu.lef $(foreach corner,$(HANDOFF_CORNERS),dcu_$(corner).lib) dcu_func.sdc dcu_shift.sdc

.PHONY: views
views: $(addprefix $(HANDOFF)/,$(VIEWS))
	mkdir -p $(DCU_ROOT)/views
	cp $^ $(DCU_ROOT)/views/
