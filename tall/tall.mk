# THE TALL PART
# Metal revision 0x01's function with the part named in ID, laid out afresh in the tall slot of the next
# controller, 160.70 by 321.40 um, in a build folder of its own. The sources are revision 0x01's with the tall
# part's patches, and every step is the frozen flow's own rule, made again with the tall part's folder,
# settings and period. Needs grade/grade.mk, meco/meco.mk and tools/flow.mk first.

ifndef GRADE_INNER

TALL_CONFIG := signoff/dcu_tall.toml
TALL_WORK := $(DCU_ROOT)/build/tall
TALL_SOURCE := $(TALL_WORK)/src
TALL_FLOW := $(TALL_WORK)/flow
TALL_RESULTS := $(TALL_FLOW)/results/asap7/dcu/base
TALL_REPORTS := $(TALL_FLOW)/reports/asap7/dcu/base
TALL_HANDOFF := $(TALL_WORK)/handoff
TALL_CHECKS := $(TALL_WORK)/owncheck
TALL_PATCHES := $(sort $(wildcard $(DCU_ROOT)/tall/*.patch))
TALL_RTL = $(sort $(wildcard $(TALL_SOURCE)/rtl/*.sv))
TALL_TB = $(addprefix $(TALL_SOURCE)/,tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv \
	tb/dcu_tb_apb.sv tb/dcu_tb.sv)
TALL_FLOW_CONFIG := $(DCU_ROOT)/flow/config_tall.mk
TALL_HOOKS = $(DCU_ROOT)/flow/tall

TALL_CPUS ?= $(CPUS)
TALL_THREADS ?= $(THREADS)
TALL_CHECK_CPUS ?= $(TALL_CPUS)
TALL_CHECK_THREADS ?= 4

TALL_MAKE = $(MAKE) -f $(DCU_ROOT)/Makefile GRADE_INNER=1 ECO_INNER=1 DCU_CLK_PERIOD=$(GRADE_PERIOD) \
	FLOW_WORK=$(TALL_FLOW) FLOW_CONFIG=$(TALL_FLOW_CONFIG) RTL_FILES="$(TALL_RTL)" \
	HANDOFF=$(TALL_HANDOFF) CPUS=$(TALL_CPUS) THREADS=$(TALL_THREADS) \
	FLOORPLAN_EXTRA_HOOKS="$(addprefix $(TALL_HOOKS)/,pins.tcl macros.tcl tapcell.tcl)" \
	PLACE_EXTRA_HOOKS="$(addprefix $(TALL_HOOKS)/,post_global_place.tcl reset_sync.tcl spares.tcl post_resize.tcl)" \
	CTS_EXTRA_HOOKS="$(TALL_HOOKS)/pre_cts.tcl" ROUTE_EXTRA_HOOKS="$(addprefix $(TALL_HOOKS)/,pre_route.tcl post_route.tcl)"
TALL_OWNCHECK_VARS = OWNCHECK_RESULTS=$(TALL_RESULTS) OWNCHECK_DIR=$(TALL_CHECKS) OWNCHECK_VIEWS=$(TALL_HANDOFF) \
	OWNCHECK_CPUS=$(TALL_CHECK_CPUS) OWNCHECK_THREADS=$(TALL_CHECK_THREADS) \
	BENCH_DIR=$(TALL_WORK)/bench BENCH_RTL="$(TALL_RTL) $(TALL_TIE_MODEL)" BENCH_TB="$(TALL_TB)" BENCH_PERIOD_NS=1.000 \
	RESET_X_RTL="$(TALL_RTL)" REPORTS_RESULTS=$(TALL_RESULTS) REPORTS_DIR=$(TALL_WORK)/reports \
	REPORTS_CPUS=$(TALL_CHECK_CPUS) REPORTS_THREADS=$(TALL_CHECK_THREADS) \
	RESET_CONE_ALIVE_READERS="apb_regs.core_refused apb_regs.rdata_reg[0] apb_regs.irq_zero_done"

.PHONY: tall-source tall-synth tall-place tall-layout tall-handoff tall-views tall-bench tall-owncheck tall-pictures \
	tall-spare-nets tall-floorplan tall-place-fault tall-power-sources tall-port-load-report \
	signoff-tall signoff-tall-checks signoff-tall-function

# SOURCES
# Revision 0x01's sources with the tall part's RTL and bench patches, made again whenever either changes in
# content. The design file takes the tall part's paths and flow settings.
$(TALL_WORK)/stamps/source: $(MECO_WORK)/stamps/source FORCE
	@mkdir -p $(@D)
	@{ cat $< $(TALL_PATCHES); } | md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(TALL_SOURCE)/design.json ]; then rm -f $@.new; else \
	  rm -rf $(TALL_SOURCE) && cp -r $(MECO_SOURCE) $(TALL_SOURCE) && \
	  for patch in $(TALL_PATCHES); do (cd $(TALL_SOURCE) && patch -p1 --no-backup-if-mismatch < $$patch) || exit 1; done && \
	  sed -i -e 's|"build/1ghz_meco/src/|"build/tall/src/|g' -e 's|"flow/config_1ghz.mk"|"flow/config_tall.mk"|' $(TALL_SOURCE)/design.json && \
	  ! grep -q 'build/1ghz_meco/' $(TALL_SOURCE)/design.json && grep -q '"flow/config_tall.mk"' $(TALL_SOURCE)/design.json && \
	  mv $@.new $@ && echo "sources of the tall part made again"; fi

tall-source: meco-source $(TALL_WORK)/stamps/source

tall-synth: tall-source
	$(TALL_MAKE) synth

# The revision's tie cells are the only library cells in the RTL beside the clock gates, and the bench's own
# models cover only those, so a model of the tie from its Liberty function goes in with the RTL.
TALL_TIE_MODEL := $(TALL_WORK)/models/revision_ties.v

$(TALL_TIE_MODEL):
	mkdir -p $(@D)
	printf '%s\n' 'module TIELOx1_ASAP7_75t_R (output L);' '  assign L = 1'"'"'b0;' 'endmodule' > $@

tall-bench: tall-source $(TALL_TIE_MODEL)
	$(MAKE) -C $(TALL_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(TALL_WORK)/bench BENCH_PERIOD_NS=1.000 FLOW_HOME=$(FLOW_HOME) \
		BENCH_RTL="$(TALL_RTL) $(TALL_TIE_MODEL)"

# LAYOUT
# Through the clock tree, then the spares' tie and revision nets routed and held (tools/tall.mk), then the
# rest of the flow and the hand-off views.
tall-place: tall-source
	$(TALL_MAKE) place place-def

tall-layout: tall-source
	$(TALL_MAKE) cts
	$(MAKE) tall-ties
	$(TALL_MAKE) finish place-def route-def

tall-handoff: tall-layout
	$(TALL_MAKE) handoff

tall-views: tall-handoff
	mkdir -p $(DCU_ROOT)/tall/views
	cp $(addprefix $(TALL_HANDOFF)/,$(VIEWS)) $(DCU_ROOT)/tall/views/

tall-%: tall-source
	$(TALL_MAKE) $*

# PICTURES
tall-pictures: tall-layout
	$(TALL_MAKE) pictures
	mkdir -p $(TALL_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py $(TALL_RESULTS)/6_final.def $(TALL_WORK)/pictures/spares.png \
	  --lef $(GRADE_LEFS)

tall: tall-handoff tall-pictures

# Feed points of the parent's bumps over the tall part's grid
tall-power-sources: tall-layout
	$(TALL_MAKE) power-sources POWER_SOURCES=signoff/dcu_tall_power.toml

# Spare and revision nets on M1 to M3 with a free V1 access point at every spare pin
tall-spare-nets:
	$(MAKE) check-spare-nets SPARE_NETS_DEF=$(TALL_RESULTS)/6_final.def SPARE_NETS_DIR=$(TALL_CHECKS)/spare_nets \
	  SPARE_NETS_REVISION='apb_regs.revision.*' SPARE_NETS_CPUS=$(TALL_CHECK_CPUS)

# The placement check of CI skips a spare flop only while its clock pin is on a tie cell. On a copy of the
# placed DEF with one spare flop's clock on the net of scan_in[0], it must fail with exit 1 and exactly the MISS
# lines that the copy expects; any other exit is a crash or an input not read and fails this target.
TALL_PLACE_FAULT_DIR ?= $(TALL_CHECKS)/place_fault
tall-place-fault: tall-place
	rm -rf $(TALL_PLACE_FAULT_DIR)
	python3 tests/cases/spare_clock_untied.py $(TALL_FLOW)/dcu_placed.def $(TALL_PLACE_FAULT_DIR)
	@status=0; DCU_DEF=$(TALL_PLACE_FAULT_DIR)/dcu_placed.def DCU_SDC=constraints/dcu_func.sdc \
	  DCU_CLK_PERIOD=$(GRADE_PERIOD) DCU_SCAN_EN_FREE=0 FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(TALL_CHECK_CPUS) openroad -exit -no_init scripts/check_place.tcl \
	  > $(TALL_PLACE_FAULT_DIR)/check.txt 2>&1 || status=$$?; \
	grep -E '^(MISS|spare flops)' $(TALL_PLACE_FAULT_DIR)/check.txt; \
	unexpected=$$(grep '^MISS' $(TALL_PLACE_FAULT_DIR)/check.txt | grep -cvE -f $(TALL_PLACE_FAULT_DIR)/expected.txt); \
	missing=0; \
	while read -r pattern; do grep -qE "$$pattern" $(TALL_PLACE_FAULT_DIR)/check.txt || missing=$$((missing + 1)); \
	done < $(TALL_PLACE_FAULT_DIR)/expected.txt; \
	if [ $$status = 1 ] && [ $$unexpected = 0 ] && [ $$missing = 0 ]; then \
	  echo "tall-place-fault: failed as expected"; \
	else \
	  echo "tall-place-fault: FAIL, exit $$status, $$unexpected MISS lines not expected, $$missing expected lines not found"; \
	  exit 1; \
	fi

# Floorplan, pin sides and scan of a placed or routed DEF of the tall part
TALL_FLOORPLAN_DEF ?= $(TALL_FLOW)/dcu_placed.def
tall-floorplan:
	DCU_DEF=$(TALL_FLOORPLAN_DEF) DCU_FLOW_CONFIG=$(TALL_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(TALL_CHECK_CPUS) openroad -exit -no_init scripts/check_floorplan_tall.tcl

# OWN CHECKS ON THE TALL PART
# On the layout and views that tall-handoff makes. Each check runs even when an earlier one fails, and any
# failure fails the target.
tall-owncheck:
	@status=0; \
	mkdir -p $(TALL_CHECKS); \
	DCU_DEF=$(TALL_RESULTS)/6_final.def DCU_FLOW_CONFIG=$(TALL_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) taskset -c $(TALL_CHECK_CPUS) openroad -exit -no_init \
	  scripts/check_floorplan_tall.tcl > $(TALL_CHECKS)/floorplan.txt 2>&1 || status=1; \
	grep -E '^MISS|^[0-9]+ checks, 0 missed$$' $(TALL_CHECKS)/floorplan.txt; \
	grep -qE '^[0-9]+ checks, 0 missed$$' $(TALL_CHECKS)/floorplan.txt || status=1; \
	$(TALL_MAKE) final-report || status=1; \
	$(MAKE) grade-spare-distance GRADE_SIGNED=$(TALL_RESULTS) GRADE_CHECKS=$(TALL_CHECKS) || status=1; \
	$(MAKE) tall-spare-nets || status=1; \
	for check in owncheck check-reset-x check-scan-four-state path-report exception-report; do \
	  $(MAKE) $$check DCU_CLK_PERIOD=$(GRADE_PERIOD) $(TALL_OWNCHECK_VARS) || status=1; \
	done; \
	exit $$status

# Report of the media ports' drivers against the port load, on the routed layout (scripts/reports.mk)
tall-port-load-report:
	$(MAKE) port-load-report DCU_CLK_PERIOD=$(GRADE_PERIOD) $(TALL_OWNCHECK_VARS)

# SIGN-OFF OF THE TALL PART
signoff-tall-function: tall-source
	signoff run $(TALL_CONFIG) --only lock,design,bench,coverage,mutants -j $(TALL_THREADS) --out $(SIGNOFF_OUT)/tall-function

signoff-tall: tall-handoff
	$(MAKE) signoff-tall-checks

# The sign-off command and the own checks on a layout that is already made, as make signoff runs them
signoff-tall-checks:
	status=0; \
	taskset -c $(TALL_CPUS) signoff run $(TALL_CONFIG) -j $(TALL_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu_tall || status=1; \
	$(MAKE) tall-owncheck || status=1; \
	exit $$status

endif
