# OWN CHECKS OF THE ROUTED DESIGN

FLOW_HOME ?= /opt/orfs/flow
OWNCHECK_DIR ?= build/owncheck
OWNCHECK_RESULTS ?= build/flow/results/asap7/dcu/base
OWNCHECK_DEF ?= $(OWNCHECK_RESULTS)/6_final.def
OWNCHECK_NETLIST ?= $(OWNCHECK_RESULTS)/6_final.v
OWNCHECK_SPEF ?= $(OWNCHECK_RESULTS)/6_final.spef
OWNCHECK_THREADS ?= 4
OWNCHECK_CPUS ?= 8-11
OWNCHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) taskset -c $(OWNCHECK_CPUS) openroad -threads $(OWNCHECK_THREADS) -exit -no_init -no_splash

# A check passes only when its tool exits 0 and its output has a PASS line and no MISS line, so a crash or a
# missing input fails it
define owncheck_verdict
	( grep -E '^(PASS|MISS)' $(1) || true; \
	  if [ "$$status" = 0 ] && grep -q '^PASS' $(1) && ! grep -q '^MISS' $(1); then \
	    echo "$(2): pass"; \
	  else \
	    grep -E 'Error|ERROR|FATAL' $(1) | head -5; echo "$(2): FAIL, see $(1)"; exit 1; \
	  fi )
endef

.PHONY: owncheck check-vt check-scan check-latency check-ports check-model check-reset-cone

# Each check runs even when an earlier one fails, and any failure fails the target.
owncheck:
	$(MAKE) -k check-vt check-scan check-latency check-ports check-model check-reset-cone

# VT MIX
check-vt:
	mkdir -p $(OWNCHECK_DIR)
	@status=0; DCU_DEF=$(OWNCHECK_DEF) $(OWNCHECK_OPENROAD) scripts/check_vt.tcl > $(OWNCHECK_DIR)/vt.txt 2>&1 || status=1; \
	grep -E '^share' $(OWNCHECK_DIR)/vt.txt; \
	$(call owncheck_verdict,$(OWNCHECK_DIR)/vt.txt,check-vt)

# SCAN SHIFT
# The cells' functions come from the kit's Liberty, whose flops Verilator can run, where the kit's own
# Verilog models use primitives that it cannot. The clock gate is a latch model of the Liberty's function.
OWNCHECK_MODELS = $(OWNCHECK_DIR)/models
# The files are those of the SS set in flow/libraries.tcl, named one by one for the reason given there.
OWNCHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
OWNCHECK_CLOCK_GATES = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
OWNCHECK_SCAN = $(OWNCHECK_DIR)/scan

$(OWNCHECK_MODELS)/cells.v: $(OWNCHECK_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(@D)/cells.log 2>&1

$(OWNCHECK_MODELS)/clock_gate.v:
	mkdir -p $(@D)
	rm -f $@
	for cell in $(OWNCHECK_CLOCK_GATES); do \
	  printf '%s\n' \
	    "module $$cell (output GCLK, input ENA, input SE, input CLK);" \
	    '  reg enable_latch;' \
	    '  always @(CLK or ENA or SE)' \
	    '    if (!CLK)' \
	    '      enable_latch = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' >> $@; \
	done

$(OWNCHECK_SCAN)/obj/scan_shift_tb: $(OWNCHECK_MODELS)/cells.v $(OWNCHECK_MODELS)/clock_gate.v \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
		$(OWNCHECK_NETLIST) scripts/scan_shift_tb.sv
	mkdir -p $(OWNCHECK_SCAN)
	taskset -c $(OWNCHECK_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(OWNCHECK_THREADS) --x-initial unique --top-module scan_shift_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(OWNCHECK_SCAN)/obj -o scan_shift_tb $^ > $(OWNCHECK_SCAN)/build.log 2>&1 \
	  || { tail -20 $(OWNCHECK_SCAN)/build.log; exit 1; }

# The chains are traced from the netlist first; the shift then runs from a random start state.
check-scan: $(OWNCHECK_SCAN)/obj/scan_shift_tb
	@status=0; DCU_NETLIST=$(OWNCHECK_NETLIST) DCU_CHAINS=$(OWNCHECK_SCAN)/chains.txt $(OWNCHECK_OPENROAD) scripts/scan_chains.tcl \
	  > $(OWNCHECK_SCAN)/chains.log 2>&1 || status=1; \
	grep -E '^spare flops skipped' $(OWNCHECK_SCAN)/chains.log; \
	$(call owncheck_verdict,$(OWNCHECK_SCAN)/chains.log,scan chain trace)
	@status=0; $(OWNCHECK_SCAN)/obj/scan_shift_tb +chains=$(OWNCHECK_SCAN)/chains.txt +verilator+rand+reset+2 \
	  > $(OWNCHECK_SCAN)/shift.log 2>&1 || status=1; \
	$(call owncheck_verdict,$(OWNCHECK_SCAN)/shift.log,check-scan)

# LATENCY TO EACH BANK BESIDE THE INSERTION DELAYS
check-latency: $(BENCH_DIR)/obj/dcu_tb
	mkdir -p $(OWNCHECK_DIR)/latency
	$(BENCH_DIR)/obj/dcu_tb +test=latency +period_ns=$(BENCH_PERIOD_NS) > $(OWNCHECK_DIR)/latency/bench.log 2>&1 || true
	@status=0; DCU_LATENCY_LOG=$(OWNCHECK_DIR)/latency/bench.log DCU_CORNER=SS DCU_DEF=$(OWNCHECK_DEF) DCU_SPEF=$(OWNCHECK_SPEF) \
	  $(OWNCHECK_OPENROAD) scripts/check_latency.tcl > $(OWNCHECK_DIR)/latency/latency.txt 2>&1 || status=1; \
	grep -E '^(bank|map|tag) ' $(OWNCHECK_DIR)/latency/latency.txt; \
	$(call owncheck_verdict,$(OWNCHECK_DIR)/latency/latency.txt,check-latency)

# PORTS AGAINST THE NEIGHBOURS
# The slow corner runs first, since the fast one scales the neighbours' latency by the slow corner's arrival.
check-ports:
	mkdir -p $(OWNCHECK_DIR)/ports
	rm -f $(OWNCHECK_DIR)/ports/arrival_SS.txt
	@for corner in SS FF; do \
	  status=0; DCU_ARRIVAL_FILE=$(OWNCHECK_DIR)/ports/arrival_SS.txt DCU_CORNER=$$corner DCU_DEF=$(OWNCHECK_DEF) \
	    DCU_SPEF=$(OWNCHECK_SPEF) $(OWNCHECK_OPENROAD) scripts/check_ports.tcl > $(OWNCHECK_DIR)/ports/ports_$$corner.txt 2>&1 || status=1; \
	  $(call owncheck_verdict,$(OWNCHECK_DIR)/ports/ports_$$corner.txt,check-ports $$corner) || failed=1; \
	done; \
	[ -z "$$failed" ]

# PORT TIMING MODEL AGAINST FLAT TIMING
# One run a corner, with only that corner's cells loaded. OWNCHECK_VIEWS names the folder of the models.
OWNCHECK_VIEWS ?= build/handoff
OWNCHECK_MODEL_CORNERS ?= SS FF
OWNCHECK_STA = FLOW_HOME=$(FLOW_HOME) taskset -c $(OWNCHECK_CPUS) sta -threads $(OWNCHECK_THREADS) -exit -no_init -no_splash

.PHONY: check-model
check-model:
	mkdir -p $(OWNCHECK_DIR)/model
	@for corner in $(OWNCHECK_MODEL_CORNERS); do \
	  status=0; DCU_CORNER=$$corner DCU_MODEL=$(OWNCHECK_VIEWS)/dcu_$$corner.lib DCU_NETLIST=$(OWNCHECK_NETLIST) DCU_SPEF=$(OWNCHECK_SPEF) \
	    DCU_MODEL_REPORT=$(OWNCHECK_DIR)/model/arcs_$$corner.txt $(OWNCHECK_STA) scripts/check_timing_model.tcl \
	    > $(OWNCHECK_DIR)/model/model_$$corner.txt 2>&1 || status=1; \
	  $(call owncheck_verdict,$(OWNCHECK_DIR)/model/model_$$corner.txt,check-model $$corner) || failed=1; \
	done; \
	[ -z "$$failed" ]

# RESET CONE
# Registers that take a synchronized reset as data rather than as a reset to a constant. Only the single flops
# that decide alone on core_alive, named here, may do so. The first stage of its synchronizer counts as reset,
# since its data input is 0 while core_alive is low.
RESET_CONE_ALIVE_READERS ?= apb_regs.core_refused apb_regs.rdata_reg[0]
RESET_CONE_MACROS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib)

.PHONY: check-reset-cone
check-reset-cone:
	mkdir -p $(OWNCHECK_DIR)/reset_cone
	@status=0; taskset -c $(OWNCHECK_CPUS) python3 scripts/check_reset_cone.py $(OWNCHECK_NETLIST) \
	  --liberty $(OWNCHECK_LIBERTY) $(RESET_CONE_MACROS) \
	  --alive-readers $(foreach name,$(RESET_CONE_ALIVE_READERS),'$(name)') \
	  --lists $(OWNCHECK_DIR)/reset_cone > $(OWNCHECK_DIR)/reset_cone.txt 2>&1 || status=1; \
	grep -E '^(core_reset|apb_reset)' $(OWNCHECK_DIR)/reset_cone.txt; \
	$(call owncheck_verdict,$(OWNCHECK_DIR)/reset_cone.txt,check-reset-cone)

# FOUR-STATE RESET CHECK ON A BAD INPUT
# The RTL half of the check on a copy of the sources whose tag banks' compare valid has lost its reset. It must
# fail with the heads not ready after the core reset at power-up; any other outcome fails this target.
RESET_X_FAULT_DIR ?= $(OWNCHECK_DIR)/reset_x_fault
RESET_X_FAULT_SAYS = MISS  heads ready 0000 512 cycles after the core reset at power-up ended

.PHONY: reset-x-fault
reset-x-fault:
	rm -rf $(RESET_X_FAULT_DIR)
	mkdir -p $(RESET_X_FAULT_DIR)/rtl
	cp rtl/*.sv $(RESET_X_FAULT_DIR)/rtl/
	patch -s -p1 -d $(RESET_X_FAULT_DIR) < tests/cases/compare_lookup_without_reset.patch
	@status=0; $(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(RESET_X_FAULT_DIR) \
	  RESET_X_RTL="$$(ls $(RESET_X_FAULT_DIR)/rtl/*.sv | sort | tr '\n' ' ')" > $(RESET_X_FAULT_DIR)/make.txt 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -qF '$(RESET_X_FAULT_SAYS)' $(RESET_X_FAULT_DIR)/rtl.txt; then \
	  echo "reset-x-fault: failed as expected"; \
	else \
	  cat $(RESET_X_FAULT_DIR)/make.txt; echo "reset-x-fault: FAIL, exit $$status, or '$(RESET_X_FAULT_SAYS)' not found"; \
	  exit 1; \
	fi
