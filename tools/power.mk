# POWER GRID
# laypnr reads the routed layout of PNR_DIR for the grid check and the static drop,
# at the typical corner that sign-off's drop check uses.
# The rule never rebuilds a layout (the stages' stamps would redo them on any new
# constraint), so the layout flow runs first.
POWER_DIR ?= $(PNR_DIR)/power
POWER_SOURCES ?= signoff/$(DESIGN_NAME).power.toml
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_BAD := tests/cases/power_bad

power-grid:
	@test -f $(PNR_DIR)/9_final.odb || { echo "power-grid: no routed layout in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power.rpt
	@echo "power grid of $(PNR_DIR), results in $(POWER_DIR)"
	@REPORTS_DIR=$(POWER_DIR) POWER_DIR=$(POWER_DIR) POWER_SOURCES=$(POWER_SOURCES) POWER_LIMITS=$(POWER_LIMITS) \
	  POWER_LAYOUT=$(PNR_DIR)/9_final.odb \
	  $(PNR_ROUTER) -exit flow/power_grid.tcl > $(POWER_DIR)/power_grid.log 2>&1 \
	  || { tail -25 $(POWER_DIR)/power_grid.log; exit 1; }
	@cat $(POWER_DIR)/power.rpt

check-power:
	python3 scripts/check_power.py --report $(POWER_DIR)/power.rpt --limits $(POWER_LIMITS) --pending signoff/pending

# Each bad report must fail with exit 1 and print every line of its .expect file.
# A .pending file beside it lists keys that must not hide the fault.
check-power-bad:
	@for expect in $(POWER_BAD)/*.expect; do \
	  case=$${expect%.expect}; name=$$(basename $$case); \
	  pending=$$case.pending; [ -f $$pending ] || pending=/dev/null; \
	  output=$$(python3 scripts/check_power.py --report $$case.rpt --limits $(POWER_LIMITS) --pending $$pending); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output"; echo "$$name: NOT CAUGHT (status $$status)"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" <<< "$$output" || { echo "$$output"; echo "$$name: missing '$$line'"; exit 1; }; \
	  done < $$expect; \
	  echo "$$name: caught, $$(grep -c '^FAIL' <<< "$$output") failures"; \
	done

# The feed points follow the M9 straps of the grid stage; write them again after a grid change.
power-sources: $(PNR_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(PNR_DIR)/3_pdn.def -o $(POWER_SOURCES)

.PHONY: power-grid power-sources check-power check-power-bad
