# B0 ECO on the routed A0 layout with laypnr, from the repository's root:
#   make b0                      the B0 database, netlists, parasitics and GDS in build/b0
#   make b0 B0_START=FOLDER      from the routed A0 layout in another folder

B0_START ?= $(PNR_DIR)
B0_DIR ?= build/b0
B0_THREADS ?= 4
B0_SDC := constraints/b0/func.sdc
B0_SCAN_SDC := constraints/b0/scan_shift.sdc

# The data path keeps 5% of the 90 ps limit in hand for the new wires. The clock aim is
# the SDC's own 90 ps, because untouched clock wires are not routed again.
B0_SLEW_MARGIN ?= 5
B0_CLOCK_SLEW_AIM ?= 90
B0_HOLD_MARGIN ?= 2
B0_SETUP_MARGIN ?= 0
B0_ROUNDS ?= 3

# laypnr's own options: no step rebuilds logic or swaps pins, and the timing repairs move
# no cell that they do not add or resize.
B0_OPT_CONFIG := -keep_logic 1
B0_REPAIR_ARGS := -skip_remap -skip_cell_moves

B0_FROM_A0 := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.sdc
B0_CONSTRAINTS := $(B0_SDC) $(B0_SCAN_SDC) constraints/func.sdc constraints/scan_shift.sdc constraints/almandine_iotlb.sdc \
  constraints/revision.tcl constraints/revisions.txt

# The GDS and the measures run pnr.mk's and measure.mk's own rules on the B0 folder. Read
# without this file, they cannot take the ECO's database for a layout stage's.
B0_LAYOUT_MAKE = $(MAKE) --no-print-directory -f tools/pnr.mk -f tools/measure.mk PNR_DIR=$(B0_DIR) \
  NUM_CORES=$(B0_THREADS) SDC_FILE=$(B0_SDC) SCAN_SDC_FILE=$(B0_SCAN_SDC)

.PHONY: b0 b0-eco b0-gds b0-measure

b0: b0-gds
b0-eco: $(B0_DIR)/9_final.odb

# START
$(B0_DIR)/stamps/start: FORCE
	@python3 flow/stamp.py $@ $(addprefix $(B0_START)/,$(B0_FROM_A0))
$(B0_DIR)/start/9_final.odb: $(B0_DIR)/stamps/start
	@echo "b0: start from $(B0_START)"
	@mkdir -p $(@D)
	@cp $(addprefix $(B0_START)/,$(B0_FROM_A0)) $(@D)/

# ECO
$(B0_DIR)/stamps/eco: FORCE $(B0_DIR)/start/9_final.odb
	@python3 flow/stamp.py $@ $(B0_DIR)/stamps/start eco/b0.tcl flow/load.tcl flow/rc.tcl tools/pnr_rc.tcl $(B0_CONSTRAINTS) \
	  -- $(B0_SLEW_MARGIN) $(B0_CLOCK_SLEW_AIM) $(B0_HOLD_MARGIN) $(B0_SETUP_MARGIN) $(B0_ROUNDS) $(B0_OPT_CONFIG) $(B0_REPAIR_ARGS) \
	  $(CTS_BUF_LIST) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(DETAILED_ROUTE_ARGS)
$(B0_DIR)/9_final.odb: $(B0_DIR)/stamps/eco
	@mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports
	@echo "b0: eco, log in $(B0_DIR)/logs/eco.log"
	@rm -f $@
	@RESULTS_DIR=$(B0_DIR) REPORTS_DIR=$(B0_DIR)/reports NUM_CORES=$(B0_THREADS) \
	  SDC_FILE=$(B0_SDC) SCAN_SDC_FILE=$(B0_SCAN_SDC) ECO_START_DIR=$(B0_DIR)/start \
	  ECO_SLEW_MARGIN=$(B0_SLEW_MARGIN) ECO_CLOCK_SLEW_AIM=$(B0_CLOCK_SLEW_AIM) ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) ECO_ROUNDS=$(B0_ROUNDS) \
	  ECO_OPT_CONFIG="$(B0_OPT_CONFIG)" ECO_REPAIR_ARGS="$(B0_REPAIR_ARGS)" \
	  $(PNR_ROUTER) -exit eco/b0.tcl > $(B0_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -25 $(B0_DIR)/logs/eco.log; exit 1; }
	@cat $(B0_DIR)/reports/eco_figures.rpt

# GDS
# The ECO's database is taken as built (-o), so that pnr.mk does not look behind it.
b0-gds: $(B0_DIR)/9_final.odb
	@$(B0_LAYOUT_MAKE) -o $(B0_DIR)/9_final.odb $(B0_DIR)/9_final.gds

# MEASURES
b0-measure:
	@$(B0_LAYOUT_MAKE) measure
