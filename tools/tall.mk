# TIE ROUTING OF THE TALL PART
# Included by the top Makefile after tall/tall.mk. Between the clock tree and global routing, the spares' tie
# nets and the revision nets are routed alone on M2 and M3 in a laypnr session of their own, spliced into the
# layout, and written back into the flow's database as held wiring.

ifndef GRADE_INNER

TALL_TIE_TOP := M3
TALL_TIES_INPUTS = $(addprefix $(DCU_ROOT)/,flow/route_held.tcl flow/tall/hold_ties.tcl scripts/splice_nets.py tools/tall.mk) \
	$(TALL_FLOW_CONFIG)

tall_flow = taskset -c $(TALL_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TALL_FLOW_CONFIG) WORK_HOME=$(TALL_FLOW) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TALL_THREADS) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: tall-ties

$(TALL_WORK)/stamps/ties: FORCE
	@mkdir -p $(@D)
	@{ cat $(TALL_TIES_INPUTS); echo '$(DONT_USE) $(TALL_TIE_TOP)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TALL_RESULTS)/4_2_ties.odb: $(TALL_RESULTS)/4_1_cts.odb $(TALL_WORK)/stamps/ties
	cd $(DCU_ROOT) && FLOW_DEF_IN=$< FLOW_DEF_OUT=$(TALL_RESULTS)/4_1_cts.def taskset -c $(TALL_CPUS) laypnr -exit \
		$(DCU_ROOT)/tools/write_def.tcl > $(TALL_RESULTS)/4_2_write_def.out 2>&1 || (tail -20 $(TALL_RESULTS)/4_2_write_def.out; exit 1)
	touch $(TALL_RESULTS)/4_2_no_taps.txt
	cd $(DCU_ROOT) && env DCU_ROUTE_DEF_IN=$(TALL_RESULTS)/4_1_cts.def DCU_ROUTE_NETS=$(TALL_RESULTS)/3_spare_nets.txt \
		DCU_ROUTE_TAPS=$(TALL_RESULTS)/4_2_no_taps.txt DCU_ROUTE_DEF_OUT=$(TALL_RESULTS)/4_2_ties_routed.def \
		DCU_ROUTE_DRC=$(TALL_RESULTS)/4_2_ties_drc.rpt $(tall_flow) MAX_ROUTING_LAYER=$(TALL_TIE_TOP) run \
		RUN_SCRIPT=$(DCU_ROOT)/flow/route_held.tcl RUN_LOG_NAME_STEM=4_2_route_ties > $(TALL_RESULTS)/4_2_route_ties.out 2>&1 \
		|| (tail -20 $(TALL_RESULTS)/4_2_route_ties.out; exit 1)
	$(PYTHON_EXE) $(DCU_ROOT)/scripts/splice_nets.py $(TALL_RESULTS)/4_1_cts.def $(TALL_RESULTS)/4_2_ties_routed.def \
		$(TALL_RESULTS)/3_spare_nets.txt $(TALL_RESULTS)/4_2_ties.def --taps $(TALL_RESULTS)/4_2_no_taps.txt
	cd $(DCU_ROOT) && env DCU_TIES_DEF=$(TALL_RESULTS)/4_2_ties.def DCU_TIE_NETS=$(TALL_RESULTS)/3_spare_nets.txt \
		DCU_TIES_ODB=$@ $(tall_flow) run RUN_SCRIPT=$(DCU_ROOT)/flow/tall/hold_ties.tcl RUN_LOG_NAME_STEM=4_2_hold_ties \
		> $(TALL_RESULTS)/4_2_hold_ties.out 2>&1 || (tail -20 $(TALL_RESULTS)/4_2_hold_ties.out; exit 1)
	cp $@ $(TALL_RESULTS)/4_cts.odb

tall-ties: $(TALL_RESULTS)/4_2_ties.odb

endif
