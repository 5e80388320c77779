# SCAN SHIFT SIMULATION
# Poppy runs the layout's last netlist in four states with the kit's cell models
# (RVT, renamed for LVT and SLVT) and our clock-gate and SRAM models.
SCAN_SIM_DIR := build/scan_sim
SCAN_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_MODELS := tb/cells/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_PATTERN ?= 4096
SCAN_BREAKS := swap invert

# $(1) netlist, $(2) chain file, $(3) results folder. Exit 0 when every chain
# shifts, 1 on a mismatch, 2 when the check could not run.
define scan_check
	mkdir -p $(3) || exit 2; \
	python3 scripts/scan_shift_bench.py prepare --netlist $(1) --chains $(2) --kit $(SCAN_CELL_DIR) \
	  --models $(SCAN_MODELS) --pattern $(SCAN_PATTERN) --out $(3) || exit 2; \
	poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed 1 --top scan_shift_tb \
	  $(3)/cells.v $(SCAN_MODELS) $(1) $(SCAN_BENCH) -f $(3)/bench.args > $(3)/poppy.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift bench done' $(3)/poppy.log; then \
	  tail -n 20 $(3)/poppy.log; echo "simulator exit $$status, log in $(3)/poppy.log"; exit 2; \
	fi; \
	python3 scripts/scan_shift_bench.py compare --out $(3)
endef

# No prerequisite on the layout's files: a check must never start the layout flow,
# and a missing netlist or chain file fails in the script.
scan-sim:
	@$(call scan_check,$(PNR_DIR)/9_final.v,$(PNR_DIR)/scan_chains.txt,$(SCAN_SIM_DIR))

# Each break must fail on its own chain, through mismatches, with the other chains passing.
scan-sim-bad:
	@for name in $(SCAN_BREAKS); do \
	  dir=$(SCAN_SIM_DIR)/broken_$$name; \
	  chain=$$(python3 tests/cases/scan_broken/break_netlist.py $$name --netlist $(PNR_DIR)/9_final.v \
	    --chains $(PNR_DIR)/scan_chains.txt --out $$dir/9_final.v) || exit 1; \
	  ( $(call scan_check,$$dir/9_final.v,$(PNR_DIR)/scan_chains.txt,$$dir) ) > $$dir/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then cat $$dir/check.log; echo "$$name: NOT CAUGHT (check exit $$status)"; exit 1; fi; \
	  awk -v chain=$$chain '$$1 ~ /^[0-9]+$$/ { broken = ($$1 == chain); \
	    if (broken != ($$NF == "FAIL") || (broken && $$7 == 0)) wrong = 1; rows++ } \
	    END { exit (wrong || rows != 4) }' $$dir/report.txt \
	    || { cat $$dir/report.txt; echo "$$name: NOT CAUGHT on chain $$chain alone"; exit 1; }; \
	  echo "$$name: caught on chain $$chain, $$(awk -v chain=$$chain '$$1 == chain { print $$7 " of " $$6 " bits wrong" }' $$dir/report.txt)"; \
	done

.PHONY: scan-sim scan-sim-bad
