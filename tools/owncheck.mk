# FOUR-STATE RESET CHECK IN POPPY
# Needs tb/bench.mk and scripts/owncheck.mk first. The kit ships its cell models in RVT only, so the LVT and
# SLVT copies differ from them in the cell names alone.

POPPY_CELLS = $(OWNCHECK_MODELS)/kit
RESET_X_RTL ?= $(sort $(wildcard rtl/*.sv))
POPPY_KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POPPY = taskset -c $(OWNCHECK_CPUS) poppy sim --timescale 1ns/1ps -nospecify --top reset_x_tb --seed 1 --threads $(OWNCHECK_THREADS)
POPPY_MODELS = -v $(BENCH_DIR)/models/fakeram_256x64.v -v $(BENCH_DIR)/models/fakeram_256x128.v \
	$(foreach cell,$(notdir $(POPPY_KIT_CELLS)),-v $(POPPY_CELLS)/$(cell) \
	-v $(POPPY_CELLS)/$(subst _RVT_,_LVT_,$(cell)) -v $(POPPY_CELLS)/$(subst _RVT_,_SLVT_,$(cell)))

.PHONY: check-reset-x check-reset-x-rtl

$(POPPY_CELLS)/cells.stamp: $(POPPY_KIT_CELLS)
	test -n "$(POPPY_KIT_CELLS)"
	mkdir -p $(@D)
	for file in $^; do \
	  name=$$(basename $$file); \
	  cp $$file $(@D)/$$name; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${name/_RVT_/_$${vt}VT_}; \
	  done; \
	done
	touch $@

RESET_X_DIR ?= $(OWNCHECK_DIR)/reset_x

check-reset-x: check-reset-x-rtl
	@status=0; $(POPPY) $(POPPY_MODELS) $(OWNCHECK_NETLIST) scripts/reset_x_tb.sv \
	  > $(RESET_X_DIR)/netlist.txt 2>&1 || status=1; \
	$(call owncheck_verdict,$(RESET_X_DIR)/netlist.txt,check-reset-x on the routed netlist)

check-reset-x-rtl: $(POPPY_CELLS)/cells.stamp $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram_256x128.v
	mkdir -p $(RESET_X_DIR)
	@status=0; $(POPPY) $(POPPY_MODELS) $(RESET_X_RTL) scripts/reset_x_tb.sv \
	  > $(RESET_X_DIR)/rtl.txt 2>&1 || status=1; \
	$(call owncheck_verdict,$(RESET_X_DIR)/rtl.txt,check-reset-x on the RTL)

# The scan shift of scripts/owncheck.mk again, in four states with the kit's own cell models, from X
.PHONY: check-scan-four-state
check-scan-four-state: $(POPPY_CELLS)/cells.stamp $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram_256x128.v
	mkdir -p $(OWNCHECK_SCAN)
	@status=0; DCU_NETLIST=$(OWNCHECK_NETLIST) DCU_CHAINS=$(OWNCHECK_SCAN)/chains_four_state.txt $(OWNCHECK_OPENROAD) scripts/scan_chains.tcl \
	  > $(OWNCHECK_SCAN)/chains_four_state.log 2>&1 || status=1; \
	$(call owncheck_verdict,$(OWNCHECK_SCAN)/chains_four_state.log,scan chain trace)
	@status=0; taskset -c $(OWNCHECK_CPUS) poppy sim --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed 1 --threads $(OWNCHECK_THREADS) \
	  $(POPPY_MODELS) $(OWNCHECK_NETLIST) scripts/scan_shift_tb.sv +chains=$(OWNCHECK_SCAN)/chains_four_state.txt \
	  > $(OWNCHECK_SCAN)/shift_four_state.log 2>&1 || status=1; \
	$(call owncheck_verdict,$(OWNCHECK_SCAN)/shift_four_state.log,check-scan-four-state)
