SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/dcu.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tb/bench.mk
include model/model.mk
include tools/equivalence.mk
include tools/eco.mk
include eco/eco.mk
include scripts/owncheck.mk
include tb/formal/formal.mk
include tools/owncheck.mk
include scripts/reports.mk
include grade/grade.mk
include meco/meco.mk
include tools/spares.mk
include tall/tall.mk
include tools/tall.mk
include scripts/spares.mk

.PHONY: all ci ci-function ci-function-eco ci-grade-bench ci-meco-bench ci-tall-bench ci-reset-x ci-grade-place ci-grade-equiv ci-grade-early \
	ci-grade-floorplan ci-tall-place ci-tall-equiv ci-tall-early ci-tall-floorplan ci-place ci-early \
	ci-floorplan check-place signoff signoff-frozen signoff-function release

# LAYOUT TO GDS AND THE HAND-OFF VIEWS
# Release 1.1's layout (layout run 15) from the frozen sources, release 1.2's ECO on a copy of it, the 1 GHz
# grade (G2 and G3 with its spare cells), the grade's metal revision 0x01 and the tall part
all: finish handoff pictures eco-handoff eco-picture grade meco-handoff tall

# CHECKS RUN AT EVERY LANDING
# CI has three cores. Release 1.2's function run, the benches at 1000 ps of the grade, metal revision 0x01 and
# the tall part, and the four-state reset check take two of them while the tall part's layout steps take the
# third, one thread each, and then release 1.1's function run takes all three. Each step runs even when another
# fails.
CI_CPUS ?= $(shell awk '/^Cpus_allowed_list/ { count = split($$2, parts, ","); \
	for (part = 1; part <= count; part++) { ends = split(parts[part], range, "-"); \
	for (cpu = range[1]; cpu <= range[ends]; cpu++) printf "%d ", cpu } }' /proc/self/status)
CI_LOGS := build/ci
space := $(empty) $(empty)
ci_cores = $(wordlist 1,3,$(subst $(comma), ,$(CI_CPUS)))
ci_pair = $(word 1,$(ci_cores)),$(word 2,$(ci_cores))
ci_single = $(word 3,$(ci_cores))
ci_all = $(subst $(space),$(comma),$(ci_cores))

# Both lanes would check the source copies at once, so they are made first and then held.
CI_MAKE = $(MAKE) --no-print-directory -o $(ECO_STAMPS)/source -o $(GRADE_WORK)/stamps/source -o $(MECO_WORK)/stamps/source \
	-o $(TALL_WORK)/stamps/source
CI_GRADE_VARS = CPUS=$(ci_single) THREADS=1 GRADE_CPUS=$(ci_single) GRADE_THREADS=1
CI_TALL_VARS = CPUS=$(ci_single) THREADS=1 TALL_CPUS=$(ci_single) TALL_THREADS=1

# One step on its own cores
define ci_step
start=$$(date +%s); \
if taskset -c $(3) $(CI_MAKE) $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
echo "$(1): $$result, $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$(1).result; \
cat $(CI_LOGS)/$(1).result
endef

CI_STEPS := function-eco grade-bench meco-bench tall-bench reset-x place equivalence floorplan early function
ci_results = $(addprefix $(CI_LOGS)/,$(addsuffix .result,$(CI_STEPS)))

ci:
	@test $(words $(ci_cores)) = 3 || { echo "CI needs three cores and has $(words $(ci_cores)) ($(CI_CPUS))"; exit 1; }
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "cores $(ci_all): release 1.2's function run, the benches of the grade, its metal revision and the tall part and the four-state reset check on $(ci_pair), the tall part's layout steps on $(ci_single)"
	@$(MAKE) --no-print-directory tall-source > $(CI_LOGS)/sources.log 2>&1 || { cat $(CI_LOGS)/sources.log; exit 1; }
	@{ $(call ci_step,function-eco,ci-function-eco CPUS=$(ci_pair) THREADS=2,$(ci_pair)); \
	  $(call ci_step,grade-bench,ci-grade-bench CPUS=$(ci_pair) THREADS=2,$(ci_pair)); \
	  $(call ci_step,meco-bench,ci-meco-bench CPUS=$(ci_pair) THREADS=2,$(ci_pair)); \
	  $(call ci_step,tall-bench,ci-tall-bench CPUS=$(ci_pair) THREADS=2,$(ci_pair)); \
	  $(call ci_step,reset-x,ci-reset-x OWNCHECK_CPUS=$(ci_pair) OWNCHECK_THREADS=2,$(ci_pair)); } & \
	{ $(call ci_step,place,ci-tall-place $(CI_TALL_VARS),$(ci_single)); \
	  $(call ci_step,equivalence,ci-tall-equiv $(CI_TALL_VARS),$(ci_single)); \
	  $(call ci_step,floorplan,ci-tall-floorplan $(CI_TALL_VARS),$(ci_single)); \
	  $(call ci_step,early,ci-tall-early $(CI_TALL_VARS),$(ci_single)); } & \
	wait
	@$(call ci_step,function,ci-function CPUS=$(ci_all) THREADS=3,$(ci_all))
	@for step in $(CI_STEPS); do echo "=== $$step"; cat $(CI_LOGS)/$$step.log; done
	@echo "=== results"; cat $(ci_results)
	@passed=$$(cat $(ci_results) | grep -c ': pass,'); \
	echo "ci: $$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ $$passed = $(words $(CI_STEPS)) ]

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

# Release 1.2's patched copy of the sources, whose RTL and bench the 1 GHz grade shares
ci-function-eco: signoff-eco-function

# The same bench at the grade's 1000 ps, since the placement of its timed command writes depends on the period
ci-grade-bench: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci-grade-bench

# Metal revision 0x01's bench at 1000 ps: release 1.2's bench with the zero_done run, on the change's RTL
ci-meco-bench: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci-meco-bench

# The tall part's bench at 1000 ps: metal revision 0x01's bench with the tall part's ID and shorter waits, on
# the tall part's RTL. It does not run revision 0x01's RTL, so revision 0x01's own step stays.
ci-tall-bench: tall-source
	signoff run $(TALL_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci-tall-bench

# The four-state reset check on the RTL of release 1.1, release 1.2 (which the grade shares), metal revision 0x01
# and the tall part, then on its bad input, on which it must fail. The bench runs start every register at zero and
# can pass a lost reset (run record Compare valid without reset).
ci-reset-x: tall-source
	$(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(CI_LOGS)/reset_x/release_1_1
	$(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(CI_LOGS)/reset_x/release_1_2 RESET_X_RTL='$$(ECO_RTL)'
	$(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(CI_LOGS)/reset_x/meco RESET_X_RTL='$$(MECO_RTL)'
	$(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(CI_LOGS)/reset_x/tall RESET_X_RTL='$$(TALL_RTL)'
	$(MAKE) --no-print-directory reset-x-fault RESET_X_FAULT_DIR=$(CI_LOGS)/reset_x/fault

# THE TALL PART'S PLACEMENT CHECKS
# The tall part is the layout that we are working on. Its flow through global placement, then unconstrained
# endpoints, unmatched constraints, macros and supplies at 1000 ps, the equivalence of the placed netlist,
# the early sign-off and the floorplan and scan check.
ci-tall-place: tall-place
	DCU_DEF=$(TALL_FLOW)/dcu_placed.def DCU_SDC=constraints/dcu_func.sdc DCU_CLK_PERIOD=$(GRADE_PERIOD) DCU_SCAN_EN_FREE=0 \
		FLOW_HOME=$(FLOW_HOME) taskset -c $(TALL_CPUS) openroad -exit -no_init scripts/check_place.tcl

ci-tall-equiv: tall-ci-equiv

ci-tall-early: tall-place
	taskset -c $(TALL_CPUS) signoff run $(TALL_CONFIG) --early $(TALL_FLOW)/dcu_placed.def -j $(TALL_THREADS) \
		--out $(SIGNOFF_OUT)/ci-early-tall

ci-tall-floorplan: tall-place
	DCU_DEF=$(TALL_FLOW)/dcu_placed.def DCU_FLOW_CONFIG=$(TALL_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(TALL_CPUS) openroad -exit -no_init scripts/check_floorplan_tall.tcl

# THE GRADE'S PLACEMENT CHECKS, RUN BY HAND
# The grade's flow through global placement, then unconstrained endpoints, unmatched constraints, macros and
# supplies at the grade's period
ci-grade-place: grade-place grade-place-def
	DCU_DEF=$(GRADE_FLOW)/dcu_placed.def DCU_SDC=constraints/dcu_func.sdc DCU_CLK_PERIOD=$(GRADE_PERIOD) DCU_SCAN_EN_FREE=0 \
		FLOW_HOME=$(FLOW_HOME) taskset -c $(GRADE_CPUS) openroad -exit -no_init scripts/check_place.tcl

ci-grade-equiv: grade-ci-equiv

ci-grade-early: grade-place-def
	taskset -c $(GRADE_CPUS) signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/dcu_placed.def -j $(GRADE_THREADS) \
		--out $(SIGNOFF_OUT)/ci-early-grade

ci-grade-floorplan: grade-place-def
	DCU_DEF=$(GRADE_FLOW)/dcu_placed.def DCU_FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(GRADE_CPUS) openroad -exit -no_init scripts/check_floorplan.tcl

# RELEASE 1.1'S PLACEMENT CHECKS, RUN BY HAND
# Release 1.1's layout is frozen and make signoff rebuilds it, so CI leaves these out.
ci-early: place-def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/dcu_placed.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

ci-floorplan: check-floorplan

# Flow through global placement, then unconstrained endpoints, unmatched constraints, macros and supplies
ci-place: place place-def
	DCU_DEF=build/flow/dcu_placed.def DCU_SDC=constraints/dcu_func.sdc DCU_SCAN_EN_FREE=0 FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(CPUS) openroad -exit -no_init scripts/check_place.tcl

# The same check on a placed DEF and constraints that are already there, without placing again
PLACE_CHECK_DEF ?= build/flow/dcu_placed.def
PLACE_CHECK_SDC ?= constraints/dcu_func.sdc
check-place:
	DCU_DEF=$(PLACE_CHECK_DEF) DCU_SDC=$(PLACE_CHECK_SDC) DCU_SCAN_EN_FREE=0 FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(CPUS) openroad -exit -no_init scripts/check_place.tcl

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Every level is rebuilt from its sources to GDS, then the sign-off command and the project's own checks run
# on each. Release 1.1's layout comes first, since release 1.2's ECO starts from it, then the grade's layouts
# G2 and G3, the metal revision on G3, the tall part and the source copies. Two branches then run side by side,
# each on its own CPUs with a fixed thread count: release 1.1's sign-off and own checks followed by the grade's
# (G3) and the tall part's, and release 1.2's ECO with its sign-off and own checks followed by the metal
# revision's. Three sign-off runs at once need more than the machine's 47 GB (the third was killed for memory
# in the release run of bf08811), so no more than two run at a time, and the metal revision's bench, which
# takes 36.8 of its 40 s, runs beside one other sign-off as it did when it was released. The branches hold
# release 1.1's stages and the source copies (-o), so that no branch checks them again while another reads
# them, and the metal revision's and the tall part's checks build nothing. Each check runs even when an
# earlier one fails, and any failure fails the target. SIGNOFF_FLAGS passes more options to the command, such
# as --record.
SIGNOFF_FLAGS ?=
SIGNOFF_FIRST_CPUS ?= 0-7
SIGNOFF_FIRST_THREADS ?= 8
SIGNOFF_ECO_CPUS ?= 8-14
SIGNOFF_ECO_THREADS ?= 6
SIGNOFF_HOLD = $(foreach stage,synth floorplan place cts grt route eco finish,-o $(STAMPS)/$(stage)) \
	$(foreach result,1_2_yosys.v 5_3_fillcell.odb 5_4_eco.odb,-o $(FLOW_RESULTS)/$(result)) \
	-o $(ECO_STAMPS)/source -o $(GRADE_WORK)/stamps/source -o $(MECO_WORK)/stamps/source -o $(TALL_WORK)/stamps/source
signoff_branch = CPUS=$(1) THREADS=$(2) OWNCHECK_CPUS=$(1) OWNCHECK_THREADS=$(2) REPORTS_CPUS=$(1) REPORTS_THREADS=$(2)
signoff_grade_branch = GRADE_CPUS=$(1) GRADE_THREADS=$(2) GRADE_CHECK_CPUS=$(1) GRADE_CHECK_THREADS=$(2)
signoff_tall_branch = TALL_CPUS=$(1) TALL_THREADS=$(2) TALL_CHECK_CPUS=$(1) TALL_CHECK_THREADS=$(2)

signoff: finish handoff place-def grade-layout meco-handoff meco-synth tall-handoff
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	{ $(MAKE) $(SIGNOFF_HOLD) signoff-frozen $(call signoff_branch,$(SIGNOFF_FIRST_CPUS),$(SIGNOFF_FIRST_THREADS)) \
	    > $(SIGNOFF_OUT)/frozen.log 2>&1; echo $$? > $(SIGNOFF_OUT)/frozen.status; \
	  $(MAKE) $(SIGNOFF_HOLD) signoff-grade $(call signoff_grade_branch,$(SIGNOFF_FIRST_CPUS),$(SIGNOFF_FIRST_THREADS)) \
	    > $(SIGNOFF_OUT)/grade.log 2>&1; echo $$? > $(SIGNOFF_OUT)/grade.status; \
	  $(MAKE) $(SIGNOFF_HOLD) signoff-tall-checks $(call signoff_tall_branch,$(SIGNOFF_FIRST_CPUS),$(SIGNOFF_FIRST_THREADS)) \
	    > $(SIGNOFF_OUT)/tall.log 2>&1; echo $$? > $(SIGNOFF_OUT)/tall.status; } & first=$$!; \
	{ $(MAKE) $(SIGNOFF_HOLD) signoff-eco $(call signoff_branch,$(SIGNOFF_ECO_CPUS),$(SIGNOFF_ECO_THREADS)) \
	    > $(SIGNOFF_OUT)/eco.log 2>&1; echo $$? > $(SIGNOFF_OUT)/eco.status; \
	  $(MAKE) $(SIGNOFF_HOLD) signoff-meco-checks $(call signoff_grade_branch,$(SIGNOFF_ECO_CPUS),$(SIGNOFF_ECO_THREADS)) \
	    > $(SIGNOFF_OUT)/meco.log 2>&1; echo $$? > $(SIGNOFF_OUT)/meco.status; }; \
	wait $$first; \
	for branch in frozen eco grade meco tall; do \
	  grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$branch.log; \
	  [ "$$(cat $(SIGNOFF_OUT)/$$branch.status)" = 0 ] || { status=1; echo "$$branch: FAIL, see $(SIGNOFF_OUT)/$$branch.log"; }; \
	done; \
	exit $$status

# Release 1.1's sign-off and own checks on its layout
signoff-frozen:
	status=0; \
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu || status=1; \
	for check in check-floorplan clock-report owncheck check-reset-x check-scan-four-state check-map-buffer path-report exception-report; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# The release bars on the same build: nothing may stand open
release: signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release
	signoff run $(ECO_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release-eco
	signoff run $(GRADE_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release-grade
	signoff run $(MECO_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release-meco
	signoff run $(TALL_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release-tall
