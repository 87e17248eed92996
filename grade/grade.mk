# THE 1 GHZ GRADE
# Release 1.2's function laid out afresh with clk at 1000 ps, in a build folder of its own. The sources are
# the ECO's patched copy with the grade's own patches, if any, and every step is the frozen flow's own rule,
# made again with the grade's folder, settings and period. Needs tools/flow.mk and tools/eco.mk first.

ifndef GRADE_INNER

GRADE_CONFIG := signoff/dcu_1ghz.toml
GRADE_PERIOD := 1000
GRADE_WORK := $(DCU_ROOT)/build/1ghz
GRADE_SOURCE := $(GRADE_WORK)/src
GRADE_FLOW := $(GRADE_WORK)/flow
GRADE_RESULTS := $(GRADE_FLOW)/results/asap7/dcu/base
# Layout run G3, G2 with spare cells, is the grade's signed-off layout
GRADE_SIGNED := $(GRADE_FLOW)/results/asap7/dcu/spares
GRADE_HANDOFF := $(GRADE_WORK)/handoff
GRADE_CHECKS := $(GRADE_WORK)/owncheck
GRADE_PATCHES := $(sort $(wildcard $(DCU_ROOT)/grade/*.patch))
GRADE_RTL = $(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv))
GRADE_TB = $(addprefix $(GRADE_SOURCE)/,tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv \
	tb/dcu_tb_apb.sv tb/dcu_tb.sv)

# CPUs of the grade's runs, apart from the frozen releases' when both run side by side
GRADE_CPUS ?= $(CPUS)
GRADE_THREADS ?= $(THREADS)
GRADE_CHECK_CPUS ?= $(GRADE_CPUS)
GRADE_CHECK_THREADS ?= 4

GRADE_FLOW_CONFIG ?= $(DCU_ROOT)/flow/config_1ghz.mk
GRADE_MAKE = $(MAKE) -f $(DCU_ROOT)/Makefile GRADE_INNER=1 ECO_INNER=1 DCU_CLK_PERIOD=$(GRADE_PERIOD) \
	FLOW_WORK=$(GRADE_FLOW) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) RTL_FILES="$(GRADE_RTL)" \
	HANDOFF=$(GRADE_HANDOFF) CPUS=$(GRADE_CPUS) THREADS=$(GRADE_THREADS)
GRADE_OWNCHECK_VARS = OWNCHECK_RESULTS=$(GRADE_SIGNED) OWNCHECK_DIR=$(GRADE_CHECKS) OWNCHECK_VIEWS=$(GRADE_HANDOFF) \
	OWNCHECK_CPUS=$(GRADE_CHECK_CPUS) OWNCHECK_THREADS=$(GRADE_CHECK_THREADS) \
	BENCH_DIR=$(GRADE_WORK)/bench BENCH_RTL="$(GRADE_RTL)" BENCH_TB="$(GRADE_TB)" BENCH_PERIOD_NS=1.000 \
	RESET_X_RTL="$(GRADE_RTL)" REPORTS_RESULTS=$(GRADE_SIGNED) REPORTS_DIR=$(GRADE_WORK)/reports \
	REPORTS_CPUS=$(GRADE_CHECK_CPUS) REPORTS_THREADS=$(GRADE_CHECK_THREADS)

.PHONY: grade-source grade grade-layout grade-owncheck grade-lef-pins grade-views signoff-grade signoff-grade-function

# SOURCES
# A copy of the ECO's patched sources, made again whenever they or a patch of the grade change in content.
# The design file takes the grade's paths, period and flow settings.
$(GRADE_WORK)/stamps/source: $(ECO_STAMPS)/source FORCE
	@mkdir -p $(@D)
	@{ cat $< $(GRADE_PATCHES); echo $(GRADE_PERIOD); } | md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(GRADE_SOURCE)/design.json ]; then rm -f $@.new; else \
	  rm -rf $(GRADE_SOURCE) && cp -r $(ECO_SOURCE) $(GRADE_SOURCE) && \
	  for patch in $(GRADE_PATCHES); do (cd $(GRADE_SOURCE) && patch -p1 --no-backup-if-mismatch < $$patch) || exit 1; done && \
	  sed -i -e 's|"build/eco/src/|"build/1ghz/src/|g' -e 's|"flow/config.mk"|"flow/config_1ghz.mk"|' \
	    -e 's|"period_ns": 1.111, "target_ns": 1.111|"period_ns": 1.0, "target_ns": 1.0|' $(GRADE_SOURCE)/design.json && \
	  grep -q '"period_ns": 1.0, "target_ns": 1.0' $(GRADE_SOURCE)/design.json && \
	  grep -q '"flow/config_1ghz.mk"' $(GRADE_SOURCE)/design.json && \
	  ! grep -q 'build/eco/' $(GRADE_SOURCE)/design.json && \
	  mv $@.new $@ && echo "grade sources made again"; fi

grade-source: eco-source $(GRADE_WORK)/stamps/source

# LAYOUT
# Each flow target of the frozen release on the grade's folder: grade-synth, grade-place, grade-cts,
# grade-grt, grade-finish, grade-final-report and the rest. G2's layout and placed DEF come first, then G3
# with its spare cells, and the views are G3's.
grade: grade-layout grade-spare-picture
	$(GRADE_MAKE) pictures FLOW_RESULTS=$(GRADE_SIGNED)

grade-layout: grade-source
	$(GRADE_MAKE) finish place-def
	$(MAKE) grade-spares
	$(GRADE_MAKE) handoff FLOW_RESULTS=$(GRADE_SIGNED)

grade-%: grade-source
	$(GRADE_MAKE) $*

grade-views: grade-layout
	mkdir -p $(DCU_ROOT)/grade/views
	cp $(addprefix $(GRADE_HANDOFF)/,$(VIEWS)) $(DCU_ROOT)/grade/views/

# The grade drops into release 1.2's slot with release 1.2's abstract, so its LEF pins must equal those.
GRADE_LEF_REFERENCE ?= eco/views/dcu.lef

grade-lef-pins:
	mkdir -p $(GRADE_CHECKS)
	@status=0; $(PYTHON_EXE) scripts/compare_lef_pins.py $(GRADE_LEF_REFERENCE) $(GRADE_HANDOFF)/dcu.lef \
	  > $(GRADE_CHECKS)/lef_pins.txt 2>&1 || status=1; \
	$(call owncheck_verdict,$(GRADE_CHECKS)/lef_pins.txt,grade-lef-pins)

# SPARE CELLS OF G3
# Every standard-cell site must lie within SPARE_DISTANCE_BOUND um of a spare cluster, counted as in the design
# plan (section Spare cells and metal revisions).
SPARE_DISTANCE_BOUND ?= 42
GRADE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: grade-spare-distance grade-spare-picture grade-scan-trace
grade-spare-distance:
	mkdir -p $(GRADE_CHECKS)
	@status=0; $(PYTHON_EXE) scripts/spare_distance.py $(GRADE_SIGNED)/6_final.def --lef $(GRADE_LEFS) --bound $(SPARE_DISTANCE_BOUND) \
	  > $(GRADE_CHECKS)/spare_distance.txt 2>&1 || status=1; \
	$(call owncheck_verdict,$(GRADE_CHECKS)/spare_distance.txt,grade-spare-distance)

# The chain trace of the scan checks alone, on G3's netlist
grade-scan-trace:
	mkdir -p $(GRADE_CHECKS)
	@status=0; DCU_NETLIST=$(GRADE_SIGNED)/6_final.v DCU_CHAINS=$(GRADE_CHECKS)/trace_chains.txt FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(GRADE_CHECK_CPUS) openroad -exit -no_init scripts/scan_chains.tcl > $(GRADE_CHECKS)/scan_trace.txt 2>&1 || status=1; \
	grep '^spare flops skipped' $(GRADE_CHECKS)/scan_trace.txt; \
	$(call owncheck_verdict,$(GRADE_CHECKS)/scan_trace.txt,grade-scan-trace)

grade-spare-picture:
	mkdir -p $(GRADE_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py $(GRADE_SIGNED)/6_final.def $(GRADE_WORK)/pictures/spares.png \
	  --lef $(GRADE_LEFS)

# OWN CHECKS ON THE GRADE'S LAYOUT
# Each check runs even when an earlier one fails, and any failure fails the target.
grade-owncheck: grade-layout
	@status=0; \
	mkdir -p $(GRADE_CHECKS); \
	DCU_DEF=$(GRADE_SIGNED)/6_final.def DCU_FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) taskset -c $(GRADE_CHECK_CPUS) openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(GRADE_CHECKS)/floorplan.txt 2>&1 || status=1; \
	grep -E '^MISS|^[0-9]+ checks, 0 missed$$' $(GRADE_CHECKS)/floorplan.txt; \
	grep -qE '^[0-9]+ checks, 0 missed$$' $(GRADE_CHECKS)/floorplan.txt || status=1; \
	$(GRADE_MAKE) final-report FLOW_RESULTS=$(GRADE_SIGNED) || status=1; \
	$(MAKE) grade-lef-pins || status=1; \
	$(MAKE) grade-spare-distance || status=1; \
	for check in owncheck check-reset-x check-scan-four-state path-report exception-report; do \
	  $(MAKE) $$check DCU_CLK_PERIOD=$(GRADE_PERIOD) $(GRADE_OWNCHECK_VARS) || status=1; \
	done; \
	exit $$status

# SIGN-OFF OF THE GRADE
# The grade has the bench and RTL of release 1.2, so CI's function run of release 1.2 serves it too.
signoff-grade-function: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(GRADE_THREADS) --out $(SIGNOFF_OUT)/grade-function

signoff-grade: grade-layout
	status=0; \
	taskset -c $(GRADE_CPUS) signoff run $(GRADE_CONFIG) -j $(GRADE_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu_1ghz || status=1; \
	$(MAKE) grade-owncheck || status=1; \
	exit $$status

endif
