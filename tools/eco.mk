# FUNCTIONAL ECO OF RELEASE 1.2
# Included by the top Makefile after tools/flow.mk. The frozen layout (layout run 15) is built as usual; the
# ECO takes a patched copy of the sources, synthesizes it with the same script, asks eqcheck which registers
# compute another function, copies those registers' cones into the frozen routed database with laypnr, and
# finishes the copy with the flow's own finishing and GDS steps, in a build folder of its own.

ECO_WORK := $(DCU_ROOT)/build/eco
ECO_SOURCE := $(ECO_WORK)/src
ECO_FLOW := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/dcu/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/dcu/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/dcu/base
ECO_HANDOFF := $(ECO_WORK)/handoff
ECO_PATCHES := $(sort $(wildcard $(DCU_ROOT)/eco/*.patch))
ECO_TREES := rtl tb model
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_STAMPS := $(ECO_WORK)/stamps
FROZEN_RESULTS := $(DCU_ROOT)/build/flow/results/asap7/dcu/base

# The ECO's own steps call make again on the ECO's build folder, where only the flow's rules may stand.
ifndef ECO_INNER

.PHONY: eco-source eco-synth eco-changed eco-patch eco-layout eco-handoff eco-views eco-all eco-picture

# PATCHED SOURCES
# The copy is made again whenever a patch or a frozen source changes in content.
$(ECO_STAMPS)/source: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ cat $(ECO_PATCHES); find $(addprefix $(DCU_ROOT)/,$(ECO_TREES)) -type f | sort | xargs cat; cat $(DCU_ROOT)/design.json; } \
		| md5sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SOURCE)/design.json ]; then rm -f $@.new; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp -r $(addprefix $(DCU_ROOT)/,$(ECO_TREES)) $(DCU_ROOT)/design.json $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do (cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $$patch) || exit 1; done && \
	  sed -i -e 's|"rtl/|"build/eco/src/rtl/|g' -e 's|"tb/|"build/eco/src/tb/|g' $(ECO_SOURCE)/design.json && \
	  mv $@.new $@; echo "patched sources made again"; fi

eco-source: $(ECO_STAMPS)/source

# A result is written again only when its content changes, so that a stage is redone for a change of content
# and not of dates, as in the layout flow.
define eco_keep_if_same
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS OF THE PATCHED RTL
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/source FORCE
	$(MAKE) -f $(DCU_ROOT)/Makefile synth ECO_INNER=1 FLOW_WORK=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# CHANGED POINTS
# eqcheck compares the frozen and the patched netlists register by register. The points where they differ
# are the changed registers and macro pins; a run that finds no difference, or gives no answer, fails. The
# registers that the patch adds stand unread in the frozen netlist's copy, so that every register has its
# partner and each point that reads a new one differs.
ECO_EQUIV := $(shell realpath -m $(ECO_WORK))/changed
ECO_LIBERTY = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

$(ECO_WORK)/changed_points.txt: $(ECO_RESULTS)/1_2_yosys.v $(FROZEN_RESULTS)/1_2_yosys.v \
		$(DCU_ROOT)/tools/eqcheck/changed.yaml $(DCU_ROOT)/tools/eqcheck/changed_registers.py $(DCU_ROOT)/tools/eqcheck/new_registers.py
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	$(PYTHON_EXE) $(DCU_ROOT)/tools/eqcheck/new_registers.py $(FROZEN_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
		$(ECO_EQUIV)/in/frozen.v $(ECO_WORK)/new_registers.txt.new
	$(call eco_keep_if_same,$(ECO_WORK)/new_registers.txt)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_EQUIV)/in/patched.v
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" $(DCU_ROOT)/tools/eqcheck/changed.yaml > $(ECO_EQUIV)/job.yaml
	cd $(ECO_EQUIV) && taskset -c $(CPUS) eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit.txt
	$(PYTHON_EXE) $(DCU_ROOT)/tools/eqcheck/changed_registers.py $(ECO_EQUIV)/report.json $(ECO_EQUIV)/exit.txt > $@.new
	$(call eco_keep_if_same,$@)
	@echo "changed points: $$(wc -l < $@), new registers: $$(wc -l < $(ECO_WORK)/new_registers.txt)"

eco-changed: $(ECO_WORK)/changed_points.txt

# PATCHED NETLIST AGAINST THE PATCHED RTL
# As for the frozen flow's placed netlist, with the synthesis stages as hints. The synthesized netlist has
# no scan chains yet, so the scan outputs stay in both designs, tied low.
ECO_RTL_EQUIV := $(shell realpath -m $(ECO_WORK))/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/1_2_yosys.v
	rm -rf $(ECO_RTL_EQUIV) && mkdir -p $(ECO_RTL_EQUIV)/in
	test -f $(ECO_FLOW)/synth/dcu.stages/ladder.txt || (echo "no synthesis stages in $(ECO_FLOW)/synth/dcu.stages"; exit 1)
	cp -r $(ECO_FLOW)/synth/dcu.stages $(ECO_RTL_EQUIV)/in/stages
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RTL_EQUIV)/in/patched.v
	taskset -c $(CPUS) gatesyn ref --top dcu $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--findings $(ECO_RTL_EQUIV)/ref_findings.txt -o $(ECO_RTL_EQUIV)/in/ref.v $(ECO_RTL) > $(ECO_RTL_EQUIV)/ref.log 2>&1 \
		|| (tail -20 $(ECO_RTL_EQUIV)/ref.log; exit 1)
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(DCU_ROOT)/tools/eqcheck/patched.yaml > $(ECO_RTL_EQUIV)/job.yaml
	cd $(ECO_RTL_EQUIV) && taskset -c $(CPUS) eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; echo "eqcheck exit $$status"; exit $$status

# LOGIC PATCH AND ITS PROOF
# The patch is applied by laypnr to a copy of the frozen routed database and written out as a netlist, which
# eqcheck compares with the patched netlist register by register. The points that it finds wrong are patched
# whole in the next round, matched by structure alone, and a patch that is still wrong after four rounds fails. Only a proved patch
# reaches the layout. The scan outputs, which the synthesis ties low and the layout drives from the chains,
# are left out of both.
ECO_PROOF := $(shell realpath -m $(ECO_WORK))/proof

$(ECO_WORK)/patch.tcl: $(ECO_WORK)/changed_points.txt $(DCU_ROOT)/eco/cone_patch.py $(DCU_ROOT)/eco/functional_eco.tcl \
		$(FROZEN_RESULTS)/6_final.v $(FROZEN_RESULTS)/5_route.odb $(DCU_ROOT)/tools/eqcheck/proof.yaml $(DCU_ROOT)/tools/eqcheck/netlist.tcl
	rm -rf $(ECO_PROOF) && mkdir -p $(ECO_PROOF)/in
	touch $(ECO_PROOF)/whole.txt
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' $(ECO_RESULTS)/1_2_yosys.v > $(ECO_PROOF)/in/patched.v
	test $$(diff $(ECO_RESULTS)/1_2_yosys.v $(ECO_PROOF)/in/patched.v | grep -c '^>') = 2 \
		|| { echo "the scan outputs were not taken off the patched netlist's copy"; exit 1; }
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" $(DCU_ROOT)/tools/eqcheck/proof.yaml > $(ECO_PROOF)/job.yaml
	@for round in 1 2 3 4; do \
	  $(PYTHON_EXE) $(DCU_ROOT)/eco/cone_patch.py --frozen $(FROZEN_RESULTS)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	    --layout $(FROZEN_RESULTS)/6_final.v --lib $(SYNTH_LIBS) --changed $< --new $(ECO_WORK)/new_registers.txt \
	    --whole $(ECO_PROOF)/whole.txt --tcl $(ECO_PROOF)/patch.tcl --report $(ECO_PROOF)/patch.txt || exit 1; \
	  $(ECO_LAYOUT) ECO_STEP="run RUN_SCRIPT=$(DCU_ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_proof" \
	    ECO_ENV="DCU_ECO_START=$(FROZEN_RESULTS)/5_route.odb DCU_ECO_PATCH=$(ECO_PROOF)/patch.tcl DCU_ECO_PROOF=$(ECO_PROOF)/proof.odb" \
	    > $(ECO_PROOF)/round_$$round.log 2>&1 || { tail -20 $(ECO_LOGS)/5_4_eco_proof.log; exit 1; }; \
	  EQUIV_ODB=$(ECO_PROOF)/proof.odb EQUIV_PLACED=$(ECO_PROOF)/proof_full.v EQUIV_NETLIST=$(ECO_PROOF)/in/proof.v \
	    taskset -c $(CPUS) laypnr -exit $(DCU_ROOT)/tools/eqcheck/netlist.tcl > $(ECO_PROOF)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_PROOF)/netlist.log; exit 1; }; \
	  (cd $(ECO_PROOF) && rm -f report.json && taskset -c $(CPUS) eqcheck --config job.yaml > run_$$round.log 2>&1; echo $$? > exit.txt); \
	  $(PYTHON_EXE) $(DCU_ROOT)/tools/eqcheck/changed_registers.py $(ECO_PROOF)/report.json $(ECO_PROOF)/exit.txt --proof \
	    > $(ECO_PROOF)/wrong.txt || exit 1; \
	  echo "round $$round of the patch: $$(grep -v '^  ' $(ECO_PROOF)/patch.txt | tr '\n' ' ')"; \
	  echo "round $$round of the proof: $$(wc -l < $(ECO_PROOF)/wrong.txt) points wrong"; \
	  if [ ! -s $(ECO_PROOF)/wrong.txt ]; then cp $(ECO_PROOF)/patch.tcl $@.new; break; fi; \
	  sort -u $(ECO_PROOF)/whole.txt $(ECO_PROOF)/wrong.txt -o $(ECO_PROOF)/whole.txt; \
	done; \
	test -f $@.new || { echo "the patch is still wrong after four rounds"; exit 1; }
	cp $(ECO_PROOF)/patch.txt $(ECO_WORK)/patch.txt
	$(call eco_keep_if_same,$@)

eco-patch: $(ECO_WORK)/patch.tcl

# ECO ON THE ROUTED DATABASE, THEN THE FLOW'S FINISHING AND GDS STEPS
# The frozen flow's routed database is the start, and its constraints go with the patched database.
ECO_LAYOUT = $(MAKE) -f $(DCU_ROOT)/Makefile ECO_INNER=1 FLOW_WORK=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" eco-flow-step

$(ECO_STAMPS)/layout: $(ECO_WORK)/patch.tcl FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ cat $< $(DCU_ROOT)/eco/functional_eco.tcl $(DCU_ROOT)/flow/config.mk $(DCU_ROOT)/flow/wire_rc.tcl $(DCU_ROOT)/flow/layer_rc.tcl \
	  $(DCU_ROOT)/constraints/*.sdc $(FROZEN_RESULTS)/5_route.odb $(FROZEN_RESULTS)/5_route.sdc; \
	  echo '$(DONT_USE) $(ECO_SETUP_ARGS) $(ECO_HOLD_ARGS)'; } | md5sum > $@.new
	$(call eco_keep_if_same,$@)

eco-layout: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/layout
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	cp $(FROZEN_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_LAYOUT) ECO_STEP="run RUN_SCRIPT=$(DCU_ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco" \
		ECO_ENV="DCU_ECO_START=$(FROZEN_RESULTS)/5_route.odb DCU_ECO_PATCH=$(ECO_WORK)/patch.tcl" > /dev/null
	test -f $(ECO_RESULTS)/5_route.odb || (tail -30 $(ECO_LOGS)/5_5_functional_eco.log; exit 1)
	grep -v '^  ' $(ECO_REPORTS)/eco_functional.txt
	$(ECO_LAYOUT) ECO_STEP="do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" > $(ECO_LOGS)/finish.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/finish.log; exit 1)
	test -f $(ECO_RESULTS)/6_final.gds

# HAND-OFF VIEWS OF THE ECO LAYOUT
eco-handoff: eco-layout
	$(MAKE) -f $(DCU_ROOT)/Makefile handoff ECO_INNER=1 FLOW_WORK=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF)

eco-views: eco-handoff
	mkdir -p $(DCU_ROOT)/eco/views
	cp $(addprefix $(ECO_HANDOFF)/,$(VIEWS)) $(DCU_ROOT)/eco/views/

eco-all: eco-handoff

endif

# One step of the layout flow on the ECO's build folder, from the inner make
.PHONY: eco-flow-step
eco-flow-step:
	cd $(DCU_ROOT) && env $(ECO_ENV) DCU_ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" DCU_ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(LAYOUT) $(ECO_STEP)
