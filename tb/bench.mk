# TESTBENCH RUNS IN VERILATOR
BENCH_DIR := build/bench
BENCH_RUNS := workload latency denial order release starve miss apb core_reset apb_reset zeroing counts
BENCH_PERIOD_NS := 1.111
BENCH_RTL := $(wildcard rtl/*.sv)
BENCH_TB := tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv tb/dcu_tb_apb.sv tb/dcu_tb.sv
BENCH_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_MODELS := $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram_256x128.v $(BENCH_DIR)/models/clock_gate.v

# The kit's SRAM models OR each write into the old word, so the copies here write it whole
$(BENCH_DIR)/models/fakeram_%.v: $(BENCH_KIT_VERILOG)/fakeram_%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# The kit's clock-gate models take their delayed inputs from timing checks that Verilator drops
BENCH_CLOCK_GATES := ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

$(BENCH_DIR)/models/clock_gate.v:
	mkdir -p $(@D)
	rm -f $@
	for cell in $(BENCH_CLOCK_GATES); do \
	  printf '%s\n' \
	    "module $$cell (output GCLK, input ENA, input SE, input CLK);" \
	    '  reg enable_latch;' \
	    '  always @(CLK or ENA or SE)' \
	    '    if (!CLK)' \
	    '      enable_latch = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' >> $@; \
	done

$(BENCH_DIR)/obj/dcu_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
	  --top-module dcu_tb -Mdir $(BENCH_DIR)/obj -o dcu_tb $^ > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it exits 0, reports no failure, and its last line before the simulator's own is BENCH PASS
.PHONY: bench
bench: $(BENCH_DIR)/obj/dcu_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/obj/dcu_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR\|%Error' $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run, see $$log"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE\|^latency' $$log || true; \
	done; \
	exit $$failed
