SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/dcu.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tb/bench.mk
include model/model.mk
include tools/equivalence.mk
include scripts/owncheck.mk
include tools/owncheck.mk

.PHONY: all ci ci-function ci-place ci-early ci-floorplan signoff signoff-function

# LAYOUT TO GDS AND THE HAND-OFF VIEWS
all: finish handoff pictures

# CHECKS RUN AT EVERY LANDING
ci: ci-function ci-place ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

ci-early: place-def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/dcu_placed.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

ci-floorplan: check-floorplan

# Flow through global placement, then unconstrained endpoints, unmatched constraints, macros and supplies
ci-place: place place-def
	DCU_DEF=build/flow/dcu_placed.def DCU_SDC=constraints/dcu_func.sdc DCU_SCAN_EN_FREE=0 FLOW_HOME=$(FLOW_HOME) \
		taskset -c $(CPUS) openroad -exit -no_init scripts/check_place.tcl

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# The level is rebuilt from its sources to GDS, then the sign-off command and the project's own checks run.
# Each check runs even when an earlier one fails, and any failure fails the target.
signoff: finish handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/dcu || status=1; \
	for check in check-floorplan clock-report owncheck check-reset-x check-scan-four-state; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
