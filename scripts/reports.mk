# TIMING REPORTS OF THE ROUTED DESIGN

FLOW_HOME ?= /opt/orfs/flow
REPORTS_DIR ?= build/reports
REPORTS_RESULTS ?= build/flow/results/asap7/dcu/base
REPORTS_DEF ?= $(REPORTS_RESULTS)/6_final.def
REPORTS_SPEF ?= $(REPORTS_RESULTS)/6_final.spef
REPORTS_THREADS ?= 2
REPORTS_CPUS ?= 12-13
REPORTS_OPENROAD = FLOW_HOME=$(FLOW_HOME) taskset -c $(REPORTS_CPUS) openroad -threads $(REPORTS_THREADS) -exit -no_init -no_splash

.PHONY: path-report exception-report port-load-report

# WORST PATHS AND INSERTION DELAY
# One corner a session, so that no view of one corner leaks into the other.
path-report:
	mkdir -p $(REPORTS_DIR)
	@for corner in SS FF; do \
	  out=$(REPORTS_DIR)/paths_func_$$corner.txt; \
	  DCU_CORNER=$$corner DCU_MODE=func DCU_DEF=$(REPORTS_DEF) DCU_SPEF=$(REPORTS_SPEF) \
	    $(REPORTS_OPENROAD) scripts/report_paths.tcl > $$out 2>&1 \
	    || { tail -5 $$out; echo "path-report: $$corner failed, see $$out"; exit 1; }; \
	  grep -q '^CLK INSERTION DELAY' $$out || { echo "path-report: $$corner report incomplete, see $$out"; exit 1; }; \
	  echo "path-report: $$out"; \
	done

# ENDPOINTS UNDER EACH EXCEPTION
# At SS in each mode, as the sign-off counts them.
exception-report:
	mkdir -p $(REPORTS_DIR)
	@for mode in func shift; do \
	  out=$(REPORTS_DIR)/exceptions_$${mode}_SS.txt; \
	  DCU_CORNER=SS DCU_MODE=$$mode DCU_DEF=$(REPORTS_DEF) DCU_SPEF=$(REPORTS_SPEF) \
	    $(REPORTS_OPENROAD) scripts/count_exceptions.tcl > $$out 2>&1 \
	    || { tail -5 $$out; echo "exception-report: $$mode failed, see $$out"; exit 1; }; \
	  grep -q '^timed endpoints' $$out || { echo "exception-report: $$mode report incomplete, see $$out"; exit 1; }; \
	  echo "exception-report: $$out"; \
	done

# PORT DRIVERS' EFFECTIVE LOAD
# At FF, for the ports of REPORTS_LOAD_PORTS, at the loads of REPORTS_LOADS (fF): the reduced port net and the
# effective capacitance and delay that the timer gives the port's driver (scripts/report_port_load.tcl).
REPORTS_LOAD_PORTS ?= media1_req_valid media0_req_valid
REPORTS_LOADS ?= 4 11.52 40.5 41.0 46.08 92.16
port-load-report:
	mkdir -p $(REPORTS_DIR)
	@out=$(REPORTS_DIR)/port_load_FF.txt; \
	DCU_CORNER=FF DCU_DEF=$(REPORTS_DEF) DCU_SPEF=$(REPORTS_SPEF) DCU_LOAD_PORTS="$(REPORTS_LOAD_PORTS)" \
	  DCU_LOADS="$(REPORTS_LOADS)" $(REPORTS_OPENROAD) scripts/report_port_load.tcl > $$out 2>&1 \
	  || { tail -5 $$out; echo "port-load-report: failed, see $$out"; exit 1; }; \
	grep -q '^port  *driver' $$out || { echo "port-load-report: report incomplete, see $$out"; exit 1; }; \
	echo "port-load-report: $$out"
