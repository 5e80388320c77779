# FOUR-STATE RESET
# Every register starts unknown and every clock gate starts closed
# (+icg_closed_start in the cell model), so only a gate whose enable is high
# in reset lets the synchronous reset through.
RESET_SIM_DIR := build/reset_sim
RESET_SIM_MODELS := tb/models/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_R.v
RESET_SIM_BENCH := tb/reset_xprop_tb.sv
RESET_SIM_PATCH := tests/cases/reset/slot-valid-gated.patch
RESET_SIM_RUN := poppy sim --timescale 1ns/1ps --threads 1 --top reset_xprop_tb --seed 1 +icg_closed_start

$(RESET_SIM_DIR)/files.f: design.json $(RTL_FILES) $(RESET_SIM_MODELS) $(RESET_SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RESET_SIM_MODELS) $(RESET_SIM_BENCH) > $@

# A run passes on exit 0 with RESET XPROP PASS as its last line
sim-reset: $(RESET_SIM_DIR)/files.f
	@log=$(RESET_SIM_DIR)/reset.log; \
	$(RESET_SIM_RUN) -f $< > $$log 2>&1; \
	status=$$?; last=$$(tail -n 1 $$log); \
	sed -n '/^control output/,/^rose at/p' $$log; \
	if [ $$status -eq 0 ] && [ "$$last" = "RESET XPROP PASS" ]; then echo "pass sim-reset"; \
	else grep ' FAIL ' $$log | head -n 10; echo "FAIL sim-reset (exit $$status, $$log)"; exit 1; fi

# BAD INPUT
# The slot valid bits of the sweep controller go behind their group's clock
# gate, whose enable loses the reset term, as in the failing case of the
# design review. The copy is written through standard output because build/
# is a link. The target passes only when the bench fails on cpl_valid.
$(RESET_SIM_DIR)/bad/sweep_ctrl.sv: rtl/sweep_ctrl.sv $(RESET_SIM_PATCH)
	@mkdir -p $(@D)
	patch -s -o - rtl/sweep_ctrl.sv $(RESET_SIM_PATCH) > $@.part
	@mv $@.part $@

$(RESET_SIM_DIR)/bad/files.f: $(RESET_SIM_DIR)/files.f $(RESET_SIM_DIR)/bad/sweep_ctrl.sv
	@sed 's#^rtl/sweep_ctrl.sv$$#$(RESET_SIM_DIR)/bad/sweep_ctrl.sv#' $< > $@.part
	@grep -qx '$(RESET_SIM_DIR)/bad/sweep_ctrl.sv' $@.part || { echo "sweep_ctrl.sv not in $<"; exit 1; }
	@mv $@.part $@

sim-reset-bad: $(RESET_SIM_DIR)/bad/files.f
	@log=$(RESET_SIM_DIR)/reset_bad.log; \
	$(RESET_SIM_RUN) -f $< > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^RESET XPROP FAIL' $$log && grep -q ' FAIL cpl_valid is unknown' $$log; then \
	  echo "pass sim-reset-bad, caught: $$(grep -m 1 ' FAIL cpl_valid' $$log)"; \
	else echo "FAIL sim-reset-bad: cpl_valid not reported unknown (exit $$status, $$log)"; exit 1; fi

.PHONY: sim-reset sim-reset-bad
