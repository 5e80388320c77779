# C0 ECO on C0's routed layout with laypnr, from the repository's root:
#   make c0-eco                  the C0 database after the ECO, with its GDS, in build/c0/eco
# The layout flow leaves a few clock pins near the 90 ps limit, and sign-off reads routed
# clock wires slower than the flow. The stage is B0's ECO script under C0's constraints:
# clock buffers and clock gates are resized for a clock aim of 80 ps, the clock drivers of
# late port register branches are grown, and the data paths, hold and setup are repaired
# where they miss, on the extracted wires.

C0_ECO_START ?= build/c0/pnr
C0_ECO_DIR ?= build/c0/eco
C0_ECO_THREADS ?= 4
C0_ECO_SDC := constraints/c0/func.sdc
C0_ECO_SCAN_SDC := constraints/c0/scan_shift.sdc
C0_ECO_CLOCK_SLEW_AIM ?= 80
C0_ECO_SLEW_MARGIN ?= 5
C0_ECO_HOLD_MARGIN ?= 2
C0_ECO_SETUP_MARGIN ?= 0
C0_ECO_ROUNDS ?= 3
C0_ECO_GATE_LADDER := ICGx4 ICGx5 ICGx6p67DC ICGx8DC
# Port registers whose routed clock arrives late against the mean of all registers have
# the clock drivers of their branch grown, buffers along C0_ECO_PORT_LADDER, while the
# slow corner's largest offset is over C0_ECO_PORT_SKEW_AIM (ps; sign-off's bar is 5% of
# the period, 35.7 ps, which leaves room for sign-off's own extraction and the other corners).
C0_ECO_PORT_SKEW_AIM ?= 25
C0_ECO_PORT_LADDER := BUFx4 BUFx8 BUFx12f BUFx16f
C0_ECO_CONSTRAINTS := $(C0_ECO_SDC) $(C0_ECO_SCAN_SDC) constraints/func.sdc constraints/scan_shift.sdc \
  constraints/almandine_iotlb.sdc constraints/revision.tcl constraints/revisions.txt

# The checks of the placed design read the floorplan, the placement and the chains of
# the layout that the ECO started from, so these come along.
C0_ECO_FROM_LAYOUT := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.sdc
C0_ECO_KEPT := 1_floorplan.def 5_place.def scan_chains.txt floorplan.json floorplan_vars.tcl

C0_ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -f tools/pnr.mk -f tools/measure.mk REVISION=C0 PNR_DIR=$(C0_ECO_DIR) \
  NUM_CORES=$(C0_ECO_THREADS)

.PHONY: c0-eco c0-eco-db

c0-eco: c0-eco-db
	@$(C0_ECO_LAYOUT_MAKE) -o $(C0_ECO_DIR)/9_final.odb $(C0_ECO_DIR)/9_final.gds

c0-eco-db: $(C0_ECO_DIR)/9_final.odb

# START
$(C0_ECO_DIR)/stamps/start: FORCE
	@python3 flow/stamp.py $@ $(addprefix $(C0_ECO_START)/,$(C0_ECO_FROM_LAYOUT) $(C0_ECO_KEPT))
$(C0_ECO_DIR)/start/9_final.odb: $(C0_ECO_DIR)/stamps/start
	@echo "c0-eco: start from $(C0_ECO_START)"
	@mkdir -p $(@D)
	@cp $(addprefix $(C0_ECO_START)/,$(C0_ECO_FROM_LAYOUT)) $(@D)/
	@cp $(addprefix $(C0_ECO_START)/,$(C0_ECO_KEPT)) $(C0_ECO_DIR)/

# ECO
$(C0_ECO_DIR)/stamps/eco: FORCE $(C0_ECO_DIR)/start/9_final.odb
	@python3 flow/stamp.py $@ $(C0_ECO_DIR)/stamps/start eco/b0.tcl flow/load.tcl flow/sram_clock.tcl flow/clock_nets.tcl flow/rc.tcl tools/pnr_rc.tcl \
	  $(C0_ECO_CONSTRAINTS) -- $(C0_ECO_SLEW_MARGIN) $(C0_ECO_CLOCK_SLEW_AIM) $(C0_ECO_HOLD_MARGIN) \
	  $(C0_ECO_SETUP_MARGIN) $(C0_ECO_ROUNDS) $(C0_ECO_GATE_LADDER) $(C0_ECO_PORT_SKEW_AIM) $(C0_ECO_PORT_LADDER) $(B0_OPT_CONFIG) $(B0_REPAIR_ARGS) \
	  $(CTS_BUF_LIST) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(DETAILED_ROUTE_ARGS)
$(C0_ECO_DIR)/9_final.odb: $(C0_ECO_DIR)/stamps/eco
	@mkdir -p $(C0_ECO_DIR)/logs $(C0_ECO_DIR)/reports
	@echo "c0-eco: eco, log in $(C0_ECO_DIR)/logs/eco.log"
	@rm -f $@ $(C0_ECO_DIR)/reports/eco_figures.rpt
	@RESULTS_DIR=$(C0_ECO_DIR) REPORTS_DIR=$(C0_ECO_DIR)/reports NUM_CORES=$(C0_ECO_THREADS) \
	  SDC_FILE=$(C0_ECO_SDC) SCAN_SDC_FILE=$(C0_ECO_SCAN_SDC) ECO_START_DIR=$(C0_ECO_DIR)/start \
	  ECO_SLEW_MARGIN=$(C0_ECO_SLEW_MARGIN) ECO_CLOCK_SLEW_AIM=$(C0_ECO_CLOCK_SLEW_AIM) \
	  ECO_HOLD_MARGIN=$(C0_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(C0_ECO_SETUP_MARGIN) ECO_ROUNDS=$(C0_ECO_ROUNDS) \
	  ECO_GATE_LADDER="$(C0_ECO_GATE_LADDER)" ECO_PORT_SKEW_AIM=$(C0_ECO_PORT_SKEW_AIM) \
	  ECO_PORT_LADDER="$(C0_ECO_PORT_LADDER)" ECO_OPT_CONFIG="$(B0_OPT_CONFIG)" ECO_REPAIR_ARGS="$(B0_REPAIR_ARGS)" \
	  $(PNR_ROUTER) -exit eco/b0.tcl > $(C0_ECO_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -25 $(C0_ECO_DIR)/logs/eco.log; exit 1; }
	@cat $(C0_ECO_DIR)/reports/eco_figures.rpt
