SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR ?= /tmp

TOP := almandine_iotlb
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
CHECK_JOBS ?= 6

# The last netlist of the layout flow is the one proved against the RTL.
PNR_DIR ?= build/pnr
EQ_NETLIST := $(PNR_DIR)/9_final.v

include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))
include mk/model.mk

PNR_PLACED_DEF := $(PNR_DIR)/5_place.def
PNR_FINAL_DEF := $(PNR_DIR)/9_final.def

$(PNR_PLACED_DEF): $(PNR_DIR)/5_place.odb
$(PNR_FINAL_DEF) $(EQ_NETLIST): $(PNR_DIR)/9_final.odb

# HAND-OFF
all: gds

# OWN CHECKS
check-targets: $(PNR_PLACED_DEF)
	python3 scripts/check_targets.py --floorplan $(PNR_DIR)/1_floorplan.def --def $(PNR_PLACED_DEF) \
	  --chains $(PNR_DIR)/scan_chains.txt --settings flow/config.mk

check-flow: $(PNR_FINAL_DEF)
	python3 scripts/check_flow.py --reports $(PNR_DIR)/reports --pending signoff/pending

# Each checker must fail on its bad input.
check-targets-bad:
	@mkdir -p build
	@if python3 scripts/check_targets.py --floorplan tests/cases/check_targets_bad.def \
	  --def tests/cases/check_targets_bad.def --settings flow/config.mk > build/check_targets_bad.log 2>&1; then \
	  cat build/check_targets_bad.log; echo "check-targets-bad: the bad floorplan passed"; exit 1; fi
	@grep -c '^MISS' build/check_targets_bad.log | xargs echo "check-targets-bad: caught, misses:"

check-flow-bad:
	@mkdir -p build
	@if python3 scripts/check_flow.py --reports tests/cases/flow_reports_bad --pending /dev/null \
	  > build/check_flow_bad.log 2>&1; then \
	  cat build/check_flow_bad.log; echo "check-flow-bad: the bad reports passed"; exit 1; fi
	@grep -c '^FAIL' build/check_flow_bad.log | xargs echo "check-flow-bad: caught, failures:"

# Checks of the routed layout that sign-off does not make, each with its bad input
OWN_CHECKS := check-flow check-flow-bad check-targets check-targets-bad scan-sim scan-sim-bad \
  measure check-measures check-measures-bad power-grid check-power check-power-bad
own-checks: $(PNR_FINAL_DEF)
	$(MAKE) -k $(OWN_CHECKS)

# SIGN-OFF
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CHECK_JOBS) --out build/signoff_bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CHECK_JOBS) --out build/signoff_mutants

signoff-early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_PLACED_DEF) -j $(CHECK_JOBS) --out build/signoff_early

signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

# CONTINUOUS INTEGRATION
ci: signoff-bench signoff-mutants sim-reset sim-reset-bad synth
	$(MAKE) pnr-route pnr-final
	$(MAKE) signoff-early equiv
	$(MAKE) -k $(OWN_CHECKS)

.PHONY: all check-targets check-targets-bad check-flow check-flow-bad own-checks signoff signoff-bench signoff-mutants signoff-early ci

# The layout starts from the synthesized netlist, which a clean checkout builds first.
$(PNR_DIR)/stamps/floorplan: $(SYNTH_NETLIST)
