# C0 OWN CHECKS
# A0's own checks on C0's layout, with C0's constraints and limits, and their results in
# a folder of their own beside the layout's. No rule names a layout file as a
# prerequisite, which would let make restart the layout flow through its stamps, so a
# missing file fails in the check. Another layout folder is judged with C0_LAYOUT=FOLDER.
C0_LAYOUT ?= build/c0/eco
# The global-route overflow is the layout flow's, from the folder the ECO started from.
C0_FLOW_LAYOUT ?= build/c0/pnr
C0_CHECKS_DIR ?= build/c0/checks/$(notdir $(C0_LAYOUT))
C0_LIMITS := signoff/$(TOP)_c0.limits.toml
C0_CHECK_THREADS ?= 4
C0_CHECK_MAKE = $(MAKE) --no-print-directory REVISION=C0 PNR_DIR=$(C0_LAYOUT) NUM_CORES=$(C0_CHECK_THREADS) \
  SDC_FILE=constraints/c0/func.sdc SCAN_SDC_FILE=constraints/c0/scan_shift.sdc

# The pending row holds A0's overflow open at 26 tracks, and C0 may not exceed it.
C0_OVERFLOW_MAX := 26
C0_FLOW_BAD := tests/cases/flow_overflow_ceiling

# The workload runs C0's patched RTL and bench at C0's period (REVISION=C0).
C0_ACTIVITY_DIR := build/c0/activity
C0_ACTIVITY_SAIF := $(C0_ACTIVITY_DIR)/workload.saif
C0_ACTIVITY_VARS = SIM_DIR=build/c0/sim ACTIVITY_DIR=$(C0_ACTIVITY_DIR) RTL_FILES="$(C0_RTL_FILES)" \
  BENCH_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("c0/design.json"))["bench"]["files"]))')" \
  BENCH_RUNS="$(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("c0/design.json"))["bench"]["plusargs"]))')"

C0_OWN_CHECKS := c0-check-flow c0-check-flow-bad c0-check-targets c0-scan-sim c0-measure c0-check-measures \
  c0-power-grid c0-check-power c0-check-spares c0-check-spare-clocks

# Run one after another even under -j, so that each check reads what the one before wrote.
c0-own-checks:
	$(MAKE) -k -j 1 $(C0_OWN_CHECKS)

# SIGN-OFF
# The whole run, then the own checks and the proof against the patched RTL, each judged
# even where another fails. The target fails if any step did. The sub-makes go through a
# variable because make runs a line that names $(MAKE) even under -n, and this one would
# start the whole sign-off.
C0_SUBMAKE = $(MAKE) --no-print-directory

signoff-c0: build/c0/src/.done
	@status=0; \
	  signoff run $(C0_SIGNOFF_CONFIG) -D c0=$(C0_LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(C0_SUBMAKE) c0-own-checks || status=1; \
	  $(C0_SUBMAKE) equiv-c0 || status=1; \
	  exit $$status

# FLOW REPORTS
# The overflow is read from the layout's own global-route log into the checks folder. The
# database is taken as built (-o), so the layout rules never look behind it.
c0-check-flow:
	@mkdir -p $(C0_CHECKS_DIR)
	@rm -f $(C0_CHECKS_DIR)/overflow.rpt
	-@$(MAKE) --no-print-directory -f tools/pnr.mk REVISION=C0 PNR_DIR=$(C0_FLOW_LAYOUT) \
	  PNR_OVERFLOW=$(C0_CHECKS_DIR)/overflow.rpt -o $(C0_FLOW_LAYOUT)/7_grt.odb $(C0_CHECKS_DIR)/overflow.rpt
	python3 scripts/check_flow.py --reports $(C0_LAYOUT)/reports --pending signoff/pending \
	  --overflow $(C0_CHECKS_DIR)/overflow.rpt --overflow-max $(C0_OVERFLOW_MAX)

# An overflow above the ceiling fails although the case's pending list holds it open, and
# one at the ceiling stays open.
c0-check-flow-bad:
	@mkdir -p build
	@python3 scripts/check_flow.py --reports $(C0_FLOW_BAD) --pending $(C0_FLOW_BAD)/pending \
	  --overflow $(C0_FLOW_BAD)/over.rpt --overflow-max $(C0_OVERFLOW_MAX) > build/c0_check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 1 ] && grep -q '^FAIL .*global-route overflow' build/c0_check_flow_bad.log \
	  || { cat build/c0_check_flow_bad.log; echo "c0-check-flow-bad: an overflow above $(C0_OVERFLOW_MAX) tracks was not failed (status $$status)"; exit 1; }
	@grep '^FAIL' build/c0_check_flow_bad.log | sed 's/^/c0-check-flow-bad: caught, /'
	@python3 scripts/check_flow.py --reports $(C0_FLOW_BAD) --pending $(C0_FLOW_BAD)/pending \
	  --overflow $(C0_FLOW_BAD)/at.rpt --overflow-max $(C0_OVERFLOW_MAX) > build/c0_check_flow_bad.log 2>&1; status=$$?; \
	  [ $$status = 0 ] && grep -q '^open .*global-route overflow' build/c0_check_flow_bad.log \
	  || { cat build/c0_check_flow_bad.log; echo "c0-check-flow-bad: an overflow of $(C0_OVERFLOW_MAX) tracks was not held open (status $$status)"; exit 1; }
	@echo "c0-check-flow-bad: an overflow of $(C0_OVERFLOW_MAX) tracks stays open"

# PLACEMENT TARGETS
c0-check-targets:
	python3 scripts/check_targets.py --floorplan $(C0_LAYOUT)/1_floorplan.def --def $(C0_LAYOUT)/5_place.def \
	  --chains $(C0_LAYOUT)/scan_chains.txt --settings flow/config.mk --settings flow/config_C0.mk

# SCAN SHIFT
c0-scan-sim:
	+@$(C0_CHECK_MAKE) scan-sim SCAN_SIM_DIR=$(C0_CHECKS_DIR)/scan_sim

# MEASURES
c0-measure:
	+@$(C0_CHECK_MAKE) measure MEASURE_DIR=$(C0_CHECKS_DIR)/measure

c0-check-measures:
	python3 scripts/check_measures.py --report $(C0_CHECKS_DIR)/measure/measure.rpt --pending signoff/pending

# POWER GRID AND DROP
# C0's SRAM power comes from C0's limits, and the cells' activity from C0's own trace.
c0-activity: build/c0/src/.done
	+@$(C0_CHECK_MAKE) $(C0_ACTIVITY_VARS) $(C0_ACTIVITY_SAIF)

c0-power-grid: build/c0/src/.done
	+@$(C0_CHECK_MAKE) $(C0_ACTIVITY_VARS) power-grid POWER_DIR=$(C0_CHECKS_DIR)/power POWER_LIMITS=$(C0_LIMITS)

c0-check-power:
	python3 scripts/check_power.py --report $(C0_CHECKS_DIR)/power/power.rpt --limits $(C0_LIMITS) \
	  --pending signoff/pending --min-activity $(POWER_ACTIVITY_MIN_PCT)

# SPARE CELLS
c0-check-spares:
	python3 scripts/check_spares.py census --def $(C0_LAYOUT)/9_final.def --lef $(SPARE_LEFS)

c0-check-spare-clocks:
	python3 scripts/check_spares.py clocks --netlist $(C0_LAYOUT)/9_final.v --lef $(SPARE_LEFS)

.PHONY: c0-own-checks signoff-c0 c0-check-flow c0-check-flow-bad c0-check-targets c0-scan-sim c0-measure \
  c0-check-measures c0-activity c0-power-grid c0-check-power c0-check-spares c0-check-spare-clocks
