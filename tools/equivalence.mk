# EQUIVALENCE OF THE PLACED NETLIST
$(if $(FLOW_RESULTS),,$(error tools/equivalence.mk needs tools/flow.mk included first))

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its own folder, so it runs in the
# resolved work folder with its inputs one level below.
ifndef EQUIV_WORK
EQUIV_WORK := $(shell realpath -m $(FLOW_WORK))/equiv
endif
EQUIV_STAGES ?= $(FLOW_WORK)/synth/dcu.stages
EQUIV_BUDGET ?= 600
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

.PHONY: ci-equiv

# The stages of the synthesis run guide the search; without them a proof of this size ends undecided.
ci-equiv: $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/dcu_placed.v
	test -f $(EQUIV_STAGES)/ladder.txt || (echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1)
	rm -rf $(EQUIV_WORK)/in/stages && cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(DCU_ROOT)/tools/eqcheck/job.yaml > $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && rm -f report.json eqcheck.log && taskset -c $(CPUS) eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; echo "eqcheck exit $$status"; exit $$status

# The reference is the RTL top with its default parameters; the scan outputs, tied low there, are left out.
$(EQUIV_WORK)/in/ref.v: $(RTL_FILES)
	mkdir -p $(dir $@)
	taskset -c $(CPUS) gatesyn ref --top dcu $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_WORK)/ref_findings.txt -o $@ $(RTL_FILES) > $(EQUIV_WORK)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_WORK)/ref.log; exit 1)

# The placed database holds the stitched scan chains; the full netlist stays beside the compared copy.
$(EQUIV_WORK)/in/dcu_placed.v: $(FLOW_RESULTS)/3_place.odb $(DCU_ROOT)/tools/eqcheck/netlist.tcl
	mkdir -p $(dir $@)
	EQUIV_ODB=$< EQUIV_PLACED=$(EQUIV_WORK)/dcu_placed_full.v EQUIV_NETLIST=$@ \
		taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/tools/eqcheck/netlist.tcl > $(EQUIV_WORK)/netlist.log 2>&1 \
		|| (tail -20 $(EQUIV_WORK)/netlist.log; exit 1)
