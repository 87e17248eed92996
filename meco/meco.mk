# METAL REVISION 0x01 OF THE 1 GHZ GRADE
# The zero_done interrupt and the revision in ID, as a patch over the grade's sources, made in metal on the
# spare cells of layout run G3 in a build folder of its own. Needs grade/grade.mk first.

ifndef GRADE_INNER

MECO_CONFIG := signoff/dcu_1ghz_meco.toml
MECO_WORK := $(DCU_ROOT)/build/1ghz_meco
MECO_SOURCE := $(MECO_WORK)/src
MECO_FLOW := $(MECO_WORK)/flow
MECO_RESULTS := $(MECO_FLOW)/results/asap7/dcu/base
MECO_HANDOFF := $(MECO_WORK)/handoff
MECO_CHECKS := $(MECO_WORK)/owncheck
MECO_PATCHES := $(sort $(wildcard $(DCU_ROOT)/meco/*.patch))
MECO_RTL = $(sort $(wildcard $(MECO_SOURCE)/rtl/*.sv))
# The spare flop that holds zero_done in metal, as meco/zero_done.tcl picks it on G3
MECO_ZERO_DONE_FLOP = spare_c04_sdfh_1
MECO_TB = $(addprefix $(MECO_SOURCE)/,tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv \
	tb/dcu_tb_apb.sv tb/dcu_tb.sv)

MECO_MAKE = $(MAKE) -f $(DCU_ROOT)/Makefile GRADE_INNER=1 ECO_INNER=1 DCU_CLK_PERIOD=$(GRADE_PERIOD) \
	FLOW_WORK=$(MECO_FLOW) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) RTL_FILES="$(MECO_RTL)" \
	HANDOFF=$(MECO_HANDOFF) CPUS=$(GRADE_CPUS) THREADS=$(GRADE_THREADS)
MECO_OWNCHECK_VARS = OWNCHECK_RESULTS=$(MECO_RESULTS) OWNCHECK_DIR=$(MECO_CHECKS) OWNCHECK_VIEWS=$(MECO_HANDOFF) \
	OWNCHECK_CPUS=$(GRADE_CHECK_CPUS) OWNCHECK_THREADS=$(GRADE_CHECK_THREADS) \
	BENCH_DIR=$(MECO_WORK)/bench BENCH_RTL="$(MECO_RTL)" BENCH_TB="$(MECO_TB)" BENCH_PERIOD_NS=1.000 \
	RESET_X_RTL="$(MECO_RTL)" REPORTS_RESULTS=$(MECO_RESULTS) REPORTS_DIR=$(MECO_WORK)/reports \
	REPORTS_CPUS=$(GRADE_CHECK_CPUS) REPORTS_THREADS=$(GRADE_CHECK_THREADS) \
	RESET_CONE_ALIVE_READERS="apb_regs.core_refused apb_regs.rdata_reg[0] $(MECO_ZERO_DONE_FLOP)"

.PHONY: meco-source meco-synth meco-bench meco-views meco-owncheck signoff-meco signoff-meco-checks signoff-meco-function

# SOURCES
# The grade's sources with the change's RTL and bench patches, made again whenever either changes in content
$(MECO_WORK)/stamps/source: $(GRADE_WORK)/stamps/source FORCE
	@mkdir -p $(@D)
	@{ cat $< $(MECO_PATCHES); } | md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(MECO_SOURCE)/design.json ]; then rm -f $@.new; else \
	  rm -rf $(MECO_SOURCE) && cp -r $(GRADE_SOURCE) $(MECO_SOURCE) && \
	  for patch in $(MECO_PATCHES); do (cd $(MECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $$patch) || exit 1; done && \
	  sed -i -e 's|"build/1ghz/src/|"build/1ghz_meco/src/|g' $(MECO_SOURCE)/design.json && \
	  ! grep -q 'build/1ghz/' $(MECO_SOURCE)/design.json && \
	  mv $@.new $@ && echo "sources of metal revision 0x01 made again"; fi

meco-source: grade-source $(MECO_WORK)/stamps/source

# The resynthesized RTL of the change, against which the layout's netlist is proved
meco-synth: meco-source
	$(MECO_MAKE) synth

meco-bench: meco-source
	$(MAKE) -C $(MECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(MECO_WORK)/bench BENCH_PERIOD_NS=1.000 FLOW_HOME=$(FLOW_HOME)

meco-views: meco-handoff
	mkdir -p $(DCU_ROOT)/meco/views
	cp $(addprefix $(MECO_HANDOFF)/,$(VIEWS)) $(DCU_ROOT)/meco/views/

# OWN CHECKS ON METAL REVISION 0x01
# On the layout and views that meco-handoff makes. Each check runs even when an earlier one fails, and any
# failure fails the target.
meco-owncheck:
	@status=0; \
	mkdir -p $(MECO_CHECKS); \
	DCU_DEF=$(MECO_RESULTS)/6_final.def DCU_FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) taskset -c $(GRADE_CHECK_CPUS) openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(MECO_CHECKS)/floorplan.txt 2>&1 || status=1; \
	grep -E '^MISS|^[0-9]+ checks, 0 missed$$' $(MECO_CHECKS)/floorplan.txt; \
	grep -qE '^[0-9]+ checks, 0 missed$$' $(MECO_CHECKS)/floorplan.txt || status=1; \
	$(MECO_MAKE) final-report || status=1; \
	$(MAKE) grade-lef-pins GRADE_HANDOFF=$(MECO_HANDOFF) GRADE_CHECKS=$(MECO_CHECKS) || status=1; \
	$(MAKE) meco-paths || status=1; \
	for check in owncheck check-reset-x check-scan-four-state path-report exception-report; do \
	  $(MAKE) $$check DCU_CLK_PERIOD=$(GRADE_PERIOD) $(MECO_OWNCHECK_VARS) || status=1; \
	done; \
	exit $$status

# SIGN-OFF OF METAL REVISION 0x01
signoff-meco-function: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(GRADE_THREADS) --out $(SIGNOFF_OUT)/meco-function

signoff-meco: meco-handoff meco-synth
	$(MAKE) signoff-meco-checks

# The sign-off command and the own checks on a layout that is already made, as make signoff runs them
signoff-meco-checks:
	status=0; \
	taskset -c $(GRADE_CPUS) signoff run $(MECO_CONFIG) -j $(GRADE_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu_1ghz_meco || status=1; \
	$(MAKE) meco-owncheck || status=1; \
	exit $$status

endif
