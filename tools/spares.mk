# SPARE CELLS AND METAL-ONLY CHANGES OF THE 1 GHZ GRADE
# Included by the top Makefile after grade/grade.mk and meco/meco.mk. Layout run G3 is G2's routed database
# with spare cells in its filler sites and their tie nets routed; metal revision 0x01 rewires G3's spares.
# Each step runs laypnr on the flow's own "run" target, and nets are routed in a session of their own with
# every other net held, then spliced into the DEF.

ifndef GRADE_INNER

GRADE_SPARES := $(GRADE_FLOW)/results/asap7/dcu/spares
GRADE_SPARES_REPORTS := $(GRADE_FLOW)/reports/asap7/dcu/spares
MECO_REPORTS := $(MECO_FLOW)/reports/asap7/dcu/base
MECO_LOGS := $(MECO_FLOW)/logs/asap7/dcu/base

# The ties and the change are routed on M2 and M3 only, so that V3 and every layer above stay as G2 has them.
HELD_ROUTE_TOP := M3

# The flow on a build folder and variant of the grade: 1 folder, 2 variant
held_flow = taskset -c $(GRADE_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GRADE_FLOW_CONFIG) WORK_HOME=$(1) \
	FLOW_VARIANT=$(2) OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(GRADE_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	MAX_ROUTING_LAYER=$(HELD_ROUTE_TOP)

# Routing with every other net held, splice, database and the flow's report and GDS steps: 1 folder,
# 2 variant, 3 results, 4 start's results, 5 DEF with the nets unrouted, 6 nets routed whole, 7 taps
define held_route_and_finish
	env DCU_ROUTE_DEF_IN=$(5) DCU_ROUTE_NETS=$(6) DCU_ROUTE_TAPS=$(7) DCU_ROUTE_DEF_OUT=$(3)/6_0_held_routed.def \
		DCU_ROUTE_DRC=$(3)/6_0_held_route_drc.rpt $(call held_flow,$(1),$(2)) run RUN_SCRIPT=$(DCU_ROOT)/flow/route_held.tcl \
		RUN_LOG_NAME_STEM=6_0_route_held > $(3)/6_0_route_held.out 2>&1 || (tail -20 $(3)/6_0_route_held.out; exit 1)
	$(PYTHON_EXE) $(DCU_ROOT)/scripts/splice_nets.py $(5) $(3)/6_0_held_routed.def $(6) $(3)/6_0_routed.def --taps $(7)
	env DCU_ROUTED_DEF=$(3)/6_0_routed.def DCU_DONT_TOUCH_LIST=$(3)/6_0_dont_touch.txt $(call held_flow,$(1),$(2)) \
		run RUN_SCRIPT=$(DCU_ROOT)/flow/load_routed.tcl RUN_LOG_NAME_STEM=6_0_load_routed > $(3)/6_0_load_routed.out 2>&1 \
		|| (tail -20 $(3)/6_0_load_routed.out; exit 1)
	cp $(4)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(4)/6_final.sdc $(3)/6_final.sdc
	$(call held_flow,$(1),$(2)) do-6_report do-gds > $(3)/6_0_finish.out 2>&1 || (tail -20 $(3)/6_0_finish.out; exit 1)
	test -f $(3)/6_final.gds
endef

.PHONY: grade-spares meco-layout meco-handoff meco-nets meco-paths

# LAYOUT RUN G3
# Made again when G2's final layout or a script of the step changes in content
SPARES_INPUTS = $(addprefix $(DCU_ROOT)/,flow/spares.tcl flow/route_held.tcl flow/load_routed.tcl scripts/splice_nets.py \
	tools/spares.mk) $(GRADE_FLOW_CONFIG)

$(GRADE_WORK)/stamps/spares: FORCE
	@mkdir -p $(@D)
	@{ cat $(GRADE_RESULTS)/6_final.def $(SPARES_INPUTS); echo '$(DONT_USE) $(HELD_ROUTE_TOP)'; } | md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(GRADE_SPARES)/6_final.gds ]; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_SPARES)/6_final.def: $(GRADE_WORK)/stamps/spares
	rm -rf $(GRADE_SPARES) $(GRADE_SPARES_REPORTS)
	mkdir -p $(GRADE_SPARES) $(GRADE_SPARES_REPORTS)
	env DCU_SPARES_START=$(GRADE_RESULTS)/6_final.odb $(call held_flow,$(GRADE_FLOW),spares) run \
		RUN_SCRIPT=$(DCU_ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares > $(GRADE_SPARES)/6_0_spares.out 2>&1 \
		|| (tail -20 $(GRADE_SPARES)/6_0_spares.out; exit 1)
	touch $(GRADE_SPARES)/6_0_spare_taps.txt
	$(call held_route_and_finish,$(GRADE_FLOW),spares,$(GRADE_SPARES),$(GRADE_RESULTS),$(GRADE_SPARES)/6_0_spares.def,$(GRADE_SPARES)/6_0_spare_nets.txt,$(GRADE_SPARES)/6_0_spare_taps.txt)
	grep -E '^(added|removed|refilled) ' $(GRADE_SPARES_REPORTS)/spares.txt

grade-spares: $(GRADE_SPARES)/6_final.def

# METAL REVISION 0x01
# The nets of the base layers that the change names are checked by their function on G3's netlist first.
MECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

meco-nets: $(GRADE_SPARES)/6_final.def
	mkdir -p $(MECO_WORK)
	$(PYTHON_EXE) $(DCU_ROOT)/scripts/net_functions.py $(GRADE_SPARES)/6_final.v $(DCU_ROOT)/meco/zero_done_nets.txt \
		--liberty $(MECO_LIBERTY) > $(MECO_WORK)/nets.txt; status=$$?; grep -v '^PASS' $(MECO_WORK)/nets.txt; exit $$status

MECO_INPUTS = $(addprefix $(DCU_ROOT)/,flow/metal_eco.tcl meco/zero_done.tcl meco/zero_done_nets.txt flow/route_held.tcl \
	flow/load_routed.tcl scripts/splice_nets.py scripts/net_functions.py tools/spares.mk)

$(MECO_WORK)/stamps/layout: $(GRADE_WORK)/stamps/spares FORCE
	@mkdir -p $(@D)
	@{ cat $< $(MECO_INPUTS); echo '$(DONT_USE) $(HELD_ROUTE_TOP)'; } | md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(MECO_RESULTS)/6_final.gds ]; then rm -f $@.new; else mv $@.new $@; fi

$(MECO_RESULTS)/6_final.def: $(MECO_WORK)/stamps/layout $(GRADE_SPARES)/6_final.def
	$(MAKE) meco-nets
	rm -f $(MECO_RESULTS)/6_*
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS)
	env DCU_METAL_ECO_START=$(GRADE_SPARES)/6_final.odb DCU_METAL_ECO_PATCH=$(DCU_ROOT)/meco/zero_done.tcl \
		$(call held_flow,$(MECO_FLOW),base) run RUN_SCRIPT=$(DCU_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
		> $(MECO_RESULTS)/6_0_metal_eco.out 2>&1 || (tail -20 $(MECO_RESULTS)/6_0_metal_eco.out; exit 1)
	$(call held_route_and_finish,$(MECO_FLOW),base,$(MECO_RESULTS),$(GRADE_SPARES),$(MECO_RESULTS)/6_0_eco.def,$(MECO_RESULTS)/6_0_eco_nets.txt,$(MECO_RESULTS)/6_0_eco_taps.txt)
	grep -E '^(used|spares used|nets routed)' $(MECO_REPORTS)/metal_eco.txt

meco-layout: meco-source $(MECO_RESULTS)/6_final.def

# Hand-off views from the change's layout, as for every layout
meco-handoff: meco-layout
	$(MECO_MAKE) handoff

# Worst setup and hold paths through every net that the change routed, except the spares' ties, in each
# mode at SS and FF, each in a run of its own
meco-paths:
	mkdir -p $(MECO_CHECKS)
	grep -v '^spare_' $(MECO_RESULTS)/6_0_eco_nets.txt > $(MECO_CHECKS)/through_nets.txt
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  cd $(DCU_ROOT) && DCU_ODB=$(MECO_RESULTS)/6_final.odb DCU_SPEF=$(MECO_RESULTS)/6_final.spef DCU_CORNER=$$corner DCU_MODE=$$mode \
	    DCU_THROUGH_NETS=$(MECO_CHECKS)/through_nets.txt FLOW_HOME=$(FLOW_HOME) taskset -c $(GRADE_CHECK_CPUS) \
	    laypnr -threads $(GRADE_CHECK_THREADS) -exit scripts/report_paths_through.tcl > $(MECO_CHECKS)/through_$${mode}_$$corner.txt 2>&1 \
	    || status=1; \
	  grep -E '^(CORNER|worst|MISS)' $(MECO_CHECKS)/through_$${mode}_$$corner.txt; \
	  grep -q '^PASS' $(MECO_CHECKS)/through_$${mode}_$$corner.txt || status=1; \
	done; done; \
	[ $$status = 0 ] && echo "meco-paths: pass" || { echo "meco-paths: FAIL"; exit 1; }

endif
