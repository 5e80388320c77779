# REVISION C0
# C0's layout is the A0 flow run with REVISION=C0 (flow/config_C0.mk) in build/c0/pnr.
C0_THREADS ?= 6
C0_LAYOUT_MAKE = $(MAKE) --no-print-directory -f tools/pnr.mk REVISION=C0 NUM_CORES=$(C0_THREADS)

c0-place: $(C0_SYNTH_NETLIST)
	@$(C0_LAYOUT_MAKE) pnr-place

c0-cts: $(C0_SYNTH_NETLIST)
	@$(C0_LAYOUT_MAKE) pnr-cts

c0-grt: $(C0_SYNTH_NETLIST)
	@$(C0_LAYOUT_MAKE) pnr-grt pnr-overflow

c0-route: $(C0_SYNTH_NETLIST)
	@$(C0_LAYOUT_MAKE) pnr-final pnr-overflow

c0-gds: $(C0_SYNTH_NETLIST)
	@$(C0_LAYOUT_MAKE) pnr-gds pnr-picture pnr-grid-picture

.PHONY: c0-place c0-cts c0-grt c0-route c0-gds

# Worst path of each class at a stage: make c0-classes CLASS_STAGE=5_place
c0-classes:
	@$(C0_LAYOUT_MAKE) pnr-classes
.PHONY: c0-classes
