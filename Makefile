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

.PHONY: all ci ci-function ci-function-eco ci-place ci-early ci-floorplan check-place signoff signoff-function release

# LAYOUT TO GDS AND THE HAND-OFF VIEWS
# Release 1.1's layout (layout run 15) from the frozen sources, then release 1.2's ECO on a copy of it
all: finish handoff pictures eco-handoff eco-picture

# CHECKS RUN AT EVERY LANDING
ci: ci-function ci-function-eco ci-place ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

# The same function checks on release 1.2's patched copy of the sources
ci-function-eco: signoff-eco-function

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

# The level is rebuilt from its sources to GDS, then the sign-off command and the project's own checks run.
# Each check runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_FLAGS passes more options to the command, such as --record.
SIGNOFF_FLAGS ?=

signoff: finish handoff place-def
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dcu || status=1; \
	for check in check-floorplan clock-report owncheck check-reset-x check-scan-four-state check-map-buffer path-report exception-report; do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The release bars on the same build: nothing may stand open
release: signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release
	signoff run $(ECO_CONFIG) -j $(THREADS) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release-eco
