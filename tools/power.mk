# POWER GRID
# laypnr reads the routed layout of PNR_DIR for the grid check and the static drop,
# at the typical corner that sign-off's drop check uses.
# The rule never rebuilds a layout (the stages' stamps would redo them on any new
# constraint), so the layout flow runs first.
POWER_DIR ?= $(PNR_DIR)/power
POWER_SOURCES ?= signoff/$(DESIGN_NAME).power.toml
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_BAD := tests/cases/power_bad

# Cell activity from the workload trace, which sim_activity.mk writes first. The run
# stops when fewer registers than this share find their bit in the trace.
POWER_ACTIVITY ?= $(ACTIVITY_SAIF)
POWER_ACTIVITY_SCOPE = $(BENCH_TOP)/dut
POWER_ACTIVITY_MIN_PCT := 95

power-grid:
	@test -f $(PNR_DIR)/9_final.odb || { echo "power-grid: no routed layout in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power.rpt
	@echo "power grid of $(PNR_DIR), results in $(POWER_DIR)"
	@REPORTS_DIR=$(POWER_DIR) POWER_DIR=$(POWER_DIR) POWER_SOURCES=$(POWER_SOURCES) POWER_LIMITS=$(POWER_LIMITS) \
	  POWER_LAYOUT=$(PNR_DIR)/9_final.odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_ACTIVITY_SCOPE=$(POWER_ACTIVITY_SCOPE) \
	  POWER_ACTIVITY_MIN_PCT=$(POWER_ACTIVITY_MIN_PCT) \
	  $(PNR_ROUTER) -exit flow/power_grid.tcl > $(POWER_DIR)/power_grid.log 2>&1 \
	  || { tail -25 $(POWER_DIR)/power_grid.log; exit 1; }
	@cat $(POWER_DIR)/power.rpt

check-power:
	python3 scripts/check_power.py --report $(POWER_DIR)/power.rpt --limits $(POWER_LIMITS) --pending signoff/pending \
	  --min-activity $(POWER_ACTIVITY_MIN_PCT)

# Each bad report must fail with exit 1 and print every line of its .expect file.
# A .pending file beside it lists keys that must not hide the fault.
# Each bad trace (activity_NAME.saif, absent where the case is a missing file) must
# stop the analysis with the message in its .message file, before the layout is read.
check-power-bad:
	@for expect in $(POWER_BAD)/*.expect; do \
	  case=$${expect%.expect}; name=$$(basename $$case); \
	  pending=$$case.pending; [ -f $$pending ] || pending=/dev/null; \
	  output=$$(python3 scripts/check_power.py --report $$case.rpt --limits $(POWER_LIMITS) --pending $$pending \
	    --min-activity $(POWER_ACTIVITY_MIN_PCT)); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output"; echo "$$name: NOT CAUGHT (status $$status)"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" <<< "$$output" || { echo "$$output"; echo "$$name: missing '$$line'"; exit 1; }; \
	  done < $$expect; \
	  echo "$$name: caught, $$(grep -c '^FAIL' <<< "$$output") failures"; \
	done
	@for message in $(POWER_BAD)/activity_*.message; do \
	  case=$${message%.message}; name=$$(basename $$case); \
	  output=$$(POWER_DIR=$(POWER_DIR)/bad/$$name POWER_ACTIVITY=$$case.saif POWER_ACTIVITY_SCOPE=$(POWER_ACTIVITY_SCOPE) \
	    $(PNR_ROUTER) -exit flow/power_grid.tcl 2>&1); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$output" | tail -5; echo "$$name: NOT CAUGHT"; exit 1; fi; \
	  grep -qF -- "$$(cat $$message)" <<< "$$output" || { echo "$$output" | tail -5; echo "$$name: missing '$$(cat $$message)'"; exit 1; }; \
	  echo "$$name: caught, $$(grep -m 1 -F -- "$$(cat $$message)" <<< "$$output")"; \
	done

# The feed points follow the M9 straps of the grid stage; write them again after a grid change.
power-sources: $(PNR_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(PNR_DIR)/3_pdn.def -o $(POWER_SOURCES)

.PHONY: power-grid power-sources check-power check-power-bad
