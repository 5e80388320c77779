SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR ?= /tmp

TOP := almandine_iotlb
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
# --record or --release for a recorded run
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 6

# The last netlist of the layout flow is the one proved against the RTL.
PNR_DIR ?= build/pnr
EQ_NETLIST := $(PNR_DIR)/9_final.v

include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))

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

# The overflow report is the layout flow's (pnr-overflow in tools/). B0's ECO routes only
# the nets it touched, incrementally, so b0-check-flow reads no overflow.
check-flow: $(PNR_FINAL_DEF) $(PNR_OVERFLOW)
	python3 scripts/check_flow.py --reports $(PNR_DIR)/reports --pending signoff/pending \
	  --overflow $(PNR_OVERFLOW)

# Each checker must fail on its bad input.
check-targets-bad:
	@mkdir -p build
	@if python3 scripts/check_targets.py --floorplan tests/cases/check_targets_bad.def \
	  --def tests/cases/check_targets_bad.def --settings flow/config.mk > build/check_targets_bad.log 2>&1; then \
	  cat build/check_targets_bad.log; echo "check-targets-bad: the bad floorplan passed"; exit 1; fi
	@grep -c '^MISS' build/check_targets_bad.log | xargs echo "check-targets-bad: caught, misses:"

# The scan-shift case misses only its setup, and its own pending list holds that open.
FLOW_SHIFT_BAD := tests/cases/flow_shift_bad

check-flow-bad:
	@mkdir -p build
	@if python3 scripts/check_flow.py --reports tests/cases/flow_reports_bad --pending /dev/null \
	  --overflow tests/cases/flow_reports_bad/overflow.rpt > build/check_flow_bad.log 2>&1; then \
	  cat build/check_flow_bad.log; echo "check-flow-bad: the bad reports passed"; exit 1; fi
	@grep -q '^FAIL .*global-route overflow' build/check_flow_bad.log \
	  || { cat build/check_flow_bad.log; echo "check-flow-bad: the overflow was not failed"; exit 1; }
	@grep -q '^FAIL .*scan-shift hold' build/check_flow_bad.log \
	  || { cat build/check_flow_bad.log; echo "check-flow-bad: the scan-shift hold miss was not failed"; exit 1; }
	@grep -c '^FAIL' build/check_flow_bad.log | xargs echo "check-flow-bad: caught, failures:"
	@python3 scripts/check_flow.py --reports tests/cases/flow_reports_bad --pending /dev/null \
	  --overflow tests/cases/flow_overflow_unread/overflow.rpt > build/check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 2 ] || { cat build/check_flow_bad.log; echo "check-flow-bad: an unreadable overflow report gave status $$status, not 2"; exit 1; }
	@echo "check-flow-bad: an unreadable overflow report fails as unread"
	@python3 scripts/check_flow.py --reports $(FLOW_SHIFT_BAD) --pending /dev/null > build/check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 1 ] && grep -q '^FAIL .*scan-shift setup' build/check_flow_bad.log \
	  || { cat build/check_flow_bad.log; echo "check-flow-bad: a scan-shift setup miss gave status $$status, not a failure"; exit 1; }
	@grep '^FAIL' build/check_flow_bad.log | sed 's/^/check-flow-bad: caught, /'
	@python3 scripts/check_flow.py --reports $(FLOW_SHIFT_BAD) --pending $(FLOW_SHIFT_BAD)/pending > build/check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 0 ] && grep -q '^open .*scan-shift setup' build/check_flow_bad.log \
	  || { cat build/check_flow_bad.log; echo "check-flow-bad: a listed scan-shift setup miss was not held open (status $$status)"; exit 1; }
	@python3 scripts/check_flow.py --reports tests/cases/flow_shift_missing --pending /dev/null > build/check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 2 ] && grep -q 'final_shift_slack.rpt' build/check_flow_bad.log \
	  || { cat build/check_flow_bad.log; echo "check-flow-bad: a missing scan-shift report gave status $$status, not 2"; exit 1; }
	@echo "check-flow-bad: a missing scan-shift report fails as unread"

# Checks of the routed layout that sign-off does not make, each with its bad input
OWN_CHECKS := check-flow check-flow-bad check-targets check-targets-bad scan-sim scan-sim-bad \
  measure check-measures check-measures-bad power-grid check-power check-power-bad \
  check-spares check-spare-clocks check-spares-bad
own-checks: $(PNR_FINAL_DEF)
	$(MAKE) -k $(OWN_CHECKS)

# SIGN-OFF
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CHECK_JOBS) --out build/signoff_bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CHECK_JOBS) --out build/signoff_mutants

signoff-early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_PLACED_DEF) -j $(CHECK_JOBS) --out build/signoff_early

# Every revision is judged in full, even where another fails. The layouts are built
# first, A0's line (A0, then B0 and B1 from it) beside C0's, after the sources that both
# read. The sign-off runs then follow one at a time, while the own checks, the proofs and
# the views of each revision run beside them. The target fails if any step did. Each
# sub-make below runs its own steps one at a time (-j 1), and the lines name them through
# a variable, because make runs a line that names $(MAKE) even under -n.
SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory

signoff:
	@status=0; \
	  $(SIGNOFF_SUBMAKE) -j 1 synth b1-src c0-src || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 2 -k signoff-layouts-a0 signoff-layouts-c0 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 2 -k signoff-runs signoff-extras || status=1; \
	  exit $$status

signoff-layouts-a0:
	$(SIGNOFF_SUBMAKE) -j 1 gds
	$(SIGNOFF_SUBMAKE) -j 1 b0
	$(SIGNOFF_SUBMAKE) -j 1 b1 b1-synth

signoff-layouts-c0:
	$(SIGNOFF_SUBMAKE) -j 1 c0-route
	$(SIGNOFF_SUBMAKE) -j 1 c0-eco

# The four whole sign-off runs, one after another.
signoff-runs:
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_b0.toml -D b0=$(B0_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_b1.toml -D b1=$(B1_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run $(C0_SIGNOFF_CONFIG) -D c0=$(C0_LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  exit $$status

# The own checks, proofs and views of the four revisions, the bench with two sweep slots,
# and the four-state reset bench on the patched RTL of B1 and C0, one after another.
signoff-extras:
	@status=0; \
	  $(SIGNOFF_SUBMAKE) -j 1 own-checks sim-slots2 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 b0-checks equiv-b0 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 b1-checks || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 b1-sim-reset || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 c0-own-checks || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 equiv-c0 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 handoff check-lef-pins || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 handoff-b0 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 check-lef-pins LAYOUT=$(B0_DIR) || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 handoff-b1 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 check-lef-pins LAYOUT=$(B1_DIR) || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 handoff-c0 || status=1; \
	  $(SIGNOFF_SUBMAKE) -j 1 check-lef-pins LAYOUT=$(C0_ECO_DIR) || status=1; \
	  exit $$status

# Sign-off's drc judges a draw of the die's windows in each run. At a release the drc
# check runs alone on A0's and C0's final layouts with four further draws, each in its
# own folder.
DRC_SEEDS ?= 1 2 3 4
drc-draws:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(CHECK_JOBS) --out build/drc_a0_seed$$seed || status=1; \
	  signoff run $(C0_SIGNOFF_CONFIG) --only drc --seed $$seed -j $(CHECK_JOBS) --out build/drc_c0_seed$$seed || status=1; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# C0 runs its flow through detailed routing and its ECO stage, and is judged on the
# ECO's database; make signoff adds the GDS and the whole sign-off.
ci: signoff-bench signoff-mutants sim-slots2 sim-reset sim-reset-bad synth
	$(MAKE) pnr-route pnr-final
	$(MAKE) signoff-early equiv
	$(MAKE) -k $(OWN_CHECKS)
	$(MAKE) ci-c0

# C0 carries B1's patched RTL, so its reset bench is B1's.
ci-c0: c0-bench c0-synth b1-sim-reset
	$(MAKE) c0-route
	$(MAKE) c0-eco-db
	$(MAKE) signoff-early-c0
	$(MAKE) -k equiv-c0 $(C0_OWN_CHECKS)

signoff-early-c0:
	signoff run $(C0_SIGNOFF_CONFIG) --early build/c0/pnr/5_place.def -j $(CHECK_JOBS) --out build/signoff_early_c0

.PHONY: all check-targets check-targets-bad check-flow check-flow-bad own-checks signoff signoff-bench signoff-mutants signoff-early ci \
  ci-c0 signoff-early-c0 drc-draws signoff-layouts-a0 signoff-layouts-c0 signoff-runs signoff-extras

# The layout starts from the synthesized netlist, which a clean checkout builds first.
$(PNR_DIR)/stamps/floorplan: $(SYNTH_NETLIST)

# B0 STEPPING
# The ECO in tools/eco.mk makes B0 from the routed A0 layout in B0_START.
B0_LIMITS := signoff/$(TOP)_b0.limits.toml
B0_BAD := tests/cases/b0_bad
B0_LIMITS_BAD := $(sort $(wildcard tests/cases/b0_limits_bad/*.toml))

b0-limits:
	python3 scripts/check_limits_diff.py --base signoff/$(TOP).limits.toml --variant $(B0_LIMITS)

# The B0 layout is taken as it stands, as the measures take it.
b0-check:
	python3 scripts/check_b0.py --start $(B0_DIR)/start/9_final.def --def $(B0_DIR)/9_final.def \
	  --measure $(B0_DIR)/measure/measure.rpt

b0-check-measures:
	python3 scripts/check_measures.py --report $(B0_DIR)/measure/measure.rpt --pending signoff/pending

b0-check-flow:
	python3 scripts/check_flow.py --reports $(B0_DIR)/reports --pending signoff/pending

b0-checks:
	$(MAKE) b0-measure
	$(MAKE) -k b0-limits b0-check b0-check-measures b0-check-flow

# Each bad limits file must fail, not pass or go unread.
b0-limits-bad:
	@mkdir -p build
	@for limits in $(B0_LIMITS_BAD); do \
	  python3 scripts/check_limits_diff.py --base signoff/$(TOP).limits.toml --variant $$limits \
	    > build/b0_limits_bad.log 2>&1; status=$$?; \
	  [ $$status = 1 ] || { cat build/b0_limits_bad.log; echo "b0-limits-bad: $$limits gave status $$status, not 1"; exit 1; }; \
	  grep '^FAIL' build/b0_limits_bad.log | head -1 | sed "s|^|$$(basename $$limits): |"; \
	done
	@echo "b0-limits-bad: every bad copy of the limits was caught"

# A bad B0 case must give the status named and fail the keys named: $(1) B0 DEF,
# $(2) measure report, $(3) status, $(4) failing keys.
define b0_case
	@out=$$(python3 scripts/check_b0.py --start $(B0_BAD)/start.def --def $(B0_BAD)/$(1) --measure $(B0_BAD)/$(2)); \
	  status=$$?; \
	  [ $$status = $(3) ] || { echo "$$out"; echo "b0-checks-bad: $(1) with $(2) gave status $$status, not $(3)"; exit 1; }; \
	  for key in $(4); do \
	    echo "$$out" | grep -q "^FAIL .*($$key)$$" || { echo "$$out"; echo "b0-checks-bad: $(1) with $(2) did not fail $$key"; exit 1; }; \
	  done
endef

b0-checks-bad: b0-limits-bad
	$(call b0_case,start.def,met.rpt,0,)
	$(call b0_case,touched.def,met.rpt,1,touched_share macro_placement)
	$(call b0_case,start.def,over.rpt,1,hold_buffer_area clock_path_slew)
	$(call b0_case,unplaced.def,met.rpt,2,)
	$(call b0_case,start.def,missing.rpt,2,)
	@echo "b0-checks-bad: every bad B0 case was judged as it should be"

signoff-b0: b0
	@status=0; \
	  signoff run signoff/$(TOP)_b0.toml -D b0=$(B0_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) b0-checks equiv-b0 || status=1; \
	  exit $$status

OWN_CHECKS += b0-limits b0-checks-bad check-lef-pins-bad check-views-bad

.PHONY: b0-limits b0-limits-bad b0-check b0-check-measures b0-check-flow b0-checks b0-checks-bad signoff-b0

# B1 STEPPING
# The ECO in tools/b1.mk connects spare cells of the routed B0 layout in B1_START. Its
# equivalence reference is the patched copy of the RTL, synthesized on its own.
signoff-b1: b1 b1-synth
	@status=0; \
	  signoff run signoff/$(TOP)_b1.toml -D b1=$(B1_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) b1-checks || status=1; \
	  exit $$status

.PHONY: signoff-b1

# B1's own checks read the layout as it stands, as B0's do.
b1-check-measures:
	python3 scripts/check_measures.py --report $(B1_DIR)/measure/measure.rpt --pending signoff/pending

b1-check-flow:
	python3 scripts/check_flow.py --reports $(B1_DIR)/reports --pending signoff/pending

b1-checks:
	$(MAKE) b1-measure
	$(MAKE) -k b1-check-measures b1-check-flow
	$(MAKE) check-spare-clocks PNR_DIR=$(B1_DIR)

.PHONY: b1-check-measures b1-check-flow b1-checks
