# SPARE AND REVISION NETS
# Every net on a spare or revision cell must lie on M1 to M3, and every pin of those cells must keep a V1
# access point that no other net covers, so that a metal change can rewire them on M1 to M3 alone. The
# verdict is owncheck_verdict of scripts/owncheck.mk.

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
SPARE_NETS_DEF ?= build/1ghz/flow/results/asap7/dcu/spares/6_final.def
SPARE_NETS_DIR ?= build/1ghz/owncheck/spare_nets
SPARE_NETS_REVISION ?=
SPARE_NETS_CPUS ?= 8
SPARE_NETS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SPARE_NETS_PYTHON = taskset -c $(SPARE_NETS_CPUS) $(PYTHON_EXE)

# Check of one DEF into one report
spare_nets_check = $(SPARE_NETS_PYTHON) scripts/check_spare_nets.py $(1) --lef $(SPARE_NETS_LEFS) \
	--revision '$(SPARE_NETS_REVISION)' > $(2) 2>&1

.PHONY: check-spare-nets check-spare-nets-fault

check-spare-nets:
	mkdir -p $(SPARE_NETS_DIR)
	@status=0; $(call spare_nets_check,$(SPARE_NETS_DEF),$(SPARE_NETS_DIR)/spare_nets.txt) || status=1; \
	grep -E '^(spare cells|pins)' $(SPARE_NETS_DIR)/spare_nets.txt; \
	$(call owncheck_verdict,$(SPARE_NETS_DIR)/spare_nets.txt,check-spare-nets)

# FAULT COPIES
# The check must fail on each copy with exit 1 and with exactly the MISS lines that the copy expects. Any
# other exit is a crash or an input not read, so it does not count as the expected failure.
SPARE_NETS_FAULT_DIR ?= $(SPARE_NETS_DIR)/fault
SPARE_NETS_FAULTS = lifted covered

check-spare-nets-fault:
	@failed=0; \
	for kind in $(SPARE_NETS_FAULTS); do \
	  folder=$(SPARE_NETS_FAULT_DIR)/$$kind; \
	  rm -rf $$folder; \
	  $(SPARE_NETS_PYTHON) tests/cases/spare_net_lifted.py $$kind $(SPARE_NETS_DEF) $$folder || { failed=1; continue; }; \
	  status=0; $(call spare_nets_check,$$folder/6_final.def,$$folder/spare_nets.txt) || status=$$?; \
	  grep -E '^(MISS|ERROR)' $$folder/spare_nets.txt; \
	  unexpected=$$(grep '^MISS' $$folder/spare_nets.txt | grep -cvE -f $$folder/expected.txt); \
	  missing=0; \
	  while read -r pattern; do grep -qE "$$pattern" $$folder/spare_nets.txt || missing=$$((missing + 1)); done < $$folder/expected.txt; \
	  if [ $$status = 1 ] && [ $$unexpected = 0 ] && [ $$missing = 0 ]; then \
	    echo "check-spare-nets-fault $$kind: failed as expected"; \
	  else \
	    echo "check-spare-nets-fault $$kind: FAIL, exit $$status, $$unexpected MISS lines not expected, $$missing expected lines not found"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ]
