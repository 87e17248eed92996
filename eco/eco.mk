# RELEASE 1.2 ON THE ECO LAYOUT
# Needs tools/eco.mk first. The checks of the frozen layout run again here on the ECO layout, each with its
# own output folder, and the bench, the models and the proof run from the patched copy of the sources.

ifndef ECO_INNER

ECO_CONFIG := signoff/dcu_eco.toml
ECO_TB = $(addprefix $(ECO_SOURCE)/,tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv \
	tb/dcu_tb_apb.sv tb/dcu_tb.sv)
ECO_BENCH_DIR := $(DCU_ROOT)/build/eco/bench
ECO_CHECKS := $(DCU_ROOT)/build/eco/owncheck
ECO_OWNCHECK_VARS = OWNCHECK_RESULTS=$(ECO_RESULTS) OWNCHECK_DIR=$(ECO_CHECKS) OWNCHECK_VIEWS=$(ECO_HANDOFF) \
	BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL="$(ECO_RTL)" BENCH_TB="$(ECO_TB)" RESET_X_RTL="$(ECO_RTL)" \
	REPORTS_RESULTS=$(ECO_RESULTS) REPORTS_DIR=$(DCU_ROOT)/build/eco/reports \
	FORMAL_SOURCE=$(ECO_SOURCE)/tb/formal FORMAL_DIR=$(DCU_ROOT)/build/eco/formal

.PHONY: eco-except eco-picture eco-bench eco-model eco-owncheck signoff-eco signoff-eco-function

# FROZEN EXCEPTIONS
# The configuration's list of removed cells is written from the ECO record, and committed.
eco-except: eco-layout
	$(PYTHON_EXE) eco/frozen_except.py $(ECO_REPORTS)/eco_functional.txt $(ECO_CONFIG)

# PICTURES OF THE ECO LAYOUT
# The added cells over the die and its macros, and the routed layout as for the frozen one
eco-picture: eco-layout
	mkdir -p build/eco/pictures
	$(PYTHON_EXE) eco/eco_picture.py $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/eco_functional.txt build/eco/pictures/eco_cells.png
	DCU_DEF=$(ECO_RESULTS)/6_final.def DCU_PICTURE_KIND=routed FLOW_HOME=$(FLOW_HOME) DCU_PICTURE=build/eco/pictures/routed.png \
		QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_init scripts/layout_picture.tcl > build/eco/pictures/routed.log 2>&1

# BENCH AND MODELS OF THE PATCHED COPY
eco-bench: eco-source
	$(MAKE) -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR) FLOW_HOME=$(FLOW_HOME)

eco-model: eco-source
	$(MAKE) -C $(ECO_SOURCE) -f model/model.mk model model-mutants MODEL_BUILD=$(DCU_ROOT)/build/eco/model

# OWN CHECKS ON THE ECO LAYOUT
# Each check runs even when an earlier one fails, and any failure fails the target.
eco-owncheck: eco-handoff
	@status=0; \
	mkdir -p $(ECO_CHECKS); \
	DCU_DEF=$(ECO_RESULTS)/6_final.def FLOW_HOME=$(FLOW_HOME) taskset -c $(OWNCHECK_CPUS) openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(ECO_CHECKS)/floorplan.txt 2>&1 || status=1; \
	grep -E '^MISS|^[0-9]+ checks, 0 missed$$' $(ECO_CHECKS)/floorplan.txt; \
	grep -qE '^[0-9]+ checks, 0 missed$$' $(ECO_CHECKS)/floorplan.txt || status=1; \
	$(MAKE) final-report ECO_INNER=1 FLOW_WORK=$(ECO_FLOW) || status=1; \
	for check in owncheck check-reset-x check-scan-four-state check-map-buffer path-report exception-report; do \
	  $(MAKE) $$check $(ECO_OWNCHECK_VARS) || status=1; \
	done; \
	exit $$status

# SIGN-OFF OF RELEASE 1.2
signoff-eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/eco-function

signoff-eco: eco-all place-def
	status=0; \
	taskset -c $(CPUS) signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu_eco || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-owncheck || status=1; \
	exit $$status

endif
