# B1 ECO on the routed B0 layout with laypnr, from the repository's root:
#   make b1                      the B1 database, netlists, parasitics and GDS in build/b1
#   make b1 B1_START=FOLDER      from the routed B0 layout in another folder

B0_DIR ?= build/b0
B1_START ?= $(B0_DIR)
B1_DIR ?= build/b1
B1_THREADS ?= 4

B1_FROM_B0 := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.sdc
B1_CONSTRAINTS = $(B0_SDC) $(B0_SCAN_SDC) constraints/func.sdc constraints/scan_shift.sdc constraints/almandine_iotlb.sdc \
  constraints/revision.tcl constraints/revisions.txt

# B1 keeps B0's limits, so it is timed and written under B0's constraints.
B1_LAYOUT_MAKE = $(MAKE) --no-print-directory -f tools/pnr.mk -f tools/measure.mk PNR_DIR=$(B1_DIR) \
  NUM_CORES=$(B1_THREADS) SDC_FILE=$(B0_SDC) SCAN_SDC_FILE=$(B0_SCAN_SDC)

.PHONY: b1 b1-eco b1-gds b1-measure

b1: b1-gds
b1-eco: $(B1_DIR)/9_final.odb

# START
$(B1_DIR)/stamps/start: FORCE $(B1_START)/9_final.odb
	@python3 flow/stamp.py $@ $(addprefix $(B1_START)/,$(B1_FROM_B0))
$(B1_DIR)/start/9_final.odb: $(B1_DIR)/stamps/start
	@echo "b1: start from $(B1_START)"
	@mkdir -p $(@D)
	@cp $(addprefix $(B1_START)/,$(B1_FROM_B0)) $(@D)/

# ECO
$(B1_DIR)/stamps/eco: FORCE $(B1_DIR)/start/9_final.odb
	@python3 flow/stamp.py $@ $(B1_DIR)/stamps/start eco/b1.tcl eco/b1_plan.py eco/b1_layers.py flow/load.tcl flow/rc.tcl tools/pnr_rc.tcl \
	  $(B1_CONSTRAINTS) -- $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DETAILED_ROUTE_ARGS)
$(B1_DIR)/9_final.odb: $(B1_DIR)/stamps/eco
	@mkdir -p $(B1_DIR)/logs $(B1_DIR)/reports
	@echo "b1: eco, log in $(B1_DIR)/logs/eco.log"
	@rm -f $@
	@RESULTS_DIR=$(B1_DIR) REPORTS_DIR=$(B1_DIR)/reports NUM_CORES=$(B1_THREADS) \
	  SDC_FILE=$(B0_SDC) SCAN_SDC_FILE=$(B0_SCAN_SDC) ECO_START_DIR=$(B1_DIR)/start \
	  $(PNR_ROUTER) -exit eco/b1.tcl > $(B1_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -25 $(B1_DIR)/logs/eco.log; exit 1; }
	@cat $(B1_DIR)/reports/eco_figures.rpt

# GDS
b1-gds: $(B1_DIR)/9_final.odb
	@$(B1_LAYOUT_MAKE) -o $(B1_DIR)/9_final.odb $(B1_DIR)/9_final.gds

# MEASURES
b1-measure:
	@$(B1_LAYOUT_MAKE) measure
