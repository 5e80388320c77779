# MEASURES ON THE ROUTED LAYOUT
MEASURE_DIR ?= $(PNR_DIR)/measure
MEASURE_REPORT := $(MEASURE_DIR)/measure.rpt
MEASURE_BAD := tests/cases/measure_bad

.PHONY: measure check-measures check-measures-bad

# The layout is taken as it stands. A prerequisite on 9_final.odb would let make
# rebuild the layout through its stamps before measuring it.
measure:
	@test -f $(PNR_DIR)/9_final.odb -a -f $(PNR_DIR)/9_final.spef \
	  || { echo "measure: no routed layout and parasitics in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_REPORT)
	@echo "measure: $(PNR_DIR), log in $(MEASURE_DIR)/measure.log"
	@RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(MEASURE_DIR) $(PNR_ROUTER) -exit flow/measure.tcl \
	  > $(MEASURE_DIR)/measure.log 2>&1 || { tail -25 $(MEASURE_DIR)/measure.log; exit 1; }

check-measures:
	python3 scripts/check_measures.py --report $(MEASURE_REPORT) --pending signoff/pending

# A bad report must give the status named, fail the keys named and show the pending
# keys named as open: $(1) report, $(2) pending list, $(3) status, $(4) failing keys,
# $(5) open keys.
define measure_case
	@out=$$(python3 scripts/check_measures.py --report $(MEASURE_BAD)/$(1) --pending $(MEASURE_BAD)/$(2)); \
	  status=$$?; \
	  [ $$status = $(3) ] || { echo "$$out"; echo "check-measures-bad: $(1) gave status $$status, not $(3)"; exit 1; }; \
	  for key in $(4); do \
	    echo "$$out" | grep -q "^FAIL .*($$key)$$" || { echo "$$out"; echo "check-measures-bad: $(1) did not fail $$key"; exit 1; }; \
	  done; \
	  for key in $(5); do \
	    echo "$$out" | grep -q "^open .*(listed as $$key)$$" || { echo "$$out"; echo "check-measures-bad: $(1) did not hold $$key open"; exit 1; }; \
	  done
endef

# Misses fail unless pending, a clock-path slew over the limit or a clock without an SDC
# limit fails even when pending, and a report with a figure missing or a line that
# cannot be read is refused.
check-measures-bad:
	$(call measure_case,misses.rpt,pending_some,1,slvt_share hold_buffer_area sram_clock_advance clock_path_slew,macro_crossing_slew)
	$(call measure_case,misses.rpt,pending_all,1,clock_path_slew,slvt_share hold_buffer_area sram_clock_advance macro_crossing_slew)
	$(call measure_case,no_limit.rpt,pending_all,1,clock_path_slew,)
	$(call measure_case,missing.rpt,pending_all,2,,)
	$(call measure_case,garbled.rpt,pending_all,2,,)
	@echo "check-measures-bad: every bad report was judged as it should be"
