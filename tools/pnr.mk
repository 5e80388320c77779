# Place and route of almandine_iotlb with laypnr, from the repository's root:
#   make -f tools/pnr.mk pnr            all stages to GDS
#   make -f tools/pnr.mk pnr-place      up to one stage; later stages wait
# A stage runs again only when the content of what it reads has changed.

include flow/config.mk

PNR_DIR ?= build/pnr
PNR_PICTURE ?= runs/almandine_iotlb_placement.png
PNR_GRID_PICTURE ?= runs/almandine_iotlb_grid.png
PNR_LOGS := $(PNR_DIR)/logs
PNR_STAMPS := $(PNR_DIR)/stamps

# ROUTER
PNR_ROUTER ?= laypnr
PICTURE_TOOL ?= openroad
GDS_TOOL ?= klayout

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export RESULTS_DIR := $(PNR_DIR)
export REPORTS_DIR := $(PNR_DIR)/reports
export NUM_CORES := 8

# laypnr's own options: the placement seed, the SRAM clock advance that the tree
# builder makes from the pins' negative latency, and estimates from the extraction rules.
export GLOBAL_PLACEMENT_ARGS := -random_seed $(PLACE_SEED) $(PLACE_ARGS)
export CTS_ARGS := -latency_as_skew
export DETAILED_ROUTE_ARGS := -or_seed $(ROUTE_SEED)
export SET_RC_TCL := tools/pnr_rc.tcl

PNR_COMMON := flow/load.tcl
PNR_CONSTRAINTS := $(sort $(SDC_FILE) $(SCAN_SDC_FILE) constraints/func.sdc constraints/scan_shift.sdc \
  constraints/almandine_iotlb.sdc constraints/revision.tcl constraints/revisions.txt)
PNR_TIMED := $(PNR_COMMON) flow/rc.tcl $(SET_RC_TCL) $(PNR_CONSTRAINTS)

define pnr_run
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: $(1)"
	@$(PNR_ROUTER) -exit flow/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1 || { tail -25 $(PNR_LOGS)/$(1).log; exit 1; }
endef

define pnr_stamp
	@python3 flow/stamp.py $@ $(1) -- $(2)
endef

PNR_PLACED_DEF := $(PNR_DIR)/5_place.def

.PHONY: place gds pnr pnr-floorplan pnr-pins pnr-pdn pnr-place pnr-cts pnr-grt pnr-route pnr-final pnr-gds \
  pnr-picture pnr-grid-picture pnr-pin-order pnr-clean PNR_FORCE

pnr: pnr-gds pnr-picture pnr-grid-picture
place: pnr-place
gds: pnr-gds
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pins: $(PNR_DIR)/2_pins.odb
pnr-pdn: $(PNR_DIR)/3_pdn.odb
pnr-place: $(PNR_DIR)/5_place.odb
pnr-cts: $(PNR_DIR)/6_cts.odb
pnr-grt: $(PNR_DIR)/7_grt.odb
pnr-route: $(PNR_DIR)/8_route.odb
pnr-final: $(PNR_DIR)/9_final.odb
pnr-gds: $(PNR_DIR)/9_final.gds
pnr-picture: $(PNR_PICTURE)
pnr-grid-picture: $(PNR_GRID_PICTURE)

# STAGES
$(PNR_STAMPS)/floorplan: PNR_FORCE
	$(call pnr_stamp,$(SYNTH_NETLIST_FILES) $(PNR_COMMON) flow/floorplan.tcl flow/floorplan.py flow/scan_swap.tcl,$(DESIGN_NAME) $(FLOORPLAN_CORE_WIDTH))
$(PNR_DIR)/1_floorplan.odb: $(PNR_STAMPS)/floorplan
	$(call pnr_run,floorplan)

$(PNR_STAMPS)/pins: PNR_FORCE $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stamp,$(PNR_DIR)/1_floorplan.odb $(PNR_COMMON) flow/pins.tcl flow/pins.py $(PIN_ORDER))
$(PNR_DIR)/2_pins.odb: $(PNR_STAMPS)/pins
	$(call pnr_run,pins)

$(PNR_STAMPS)/pdn: PNR_FORCE $(PNR_DIR)/2_pins.odb
	$(call pnr_stamp,$(PNR_DIR)/2_pins.odb $(PNR_COMMON) flow/pdn.tcl,$(SRAM_GRID_VIA_COLUMNS) $(SRAM_GRID_CUT_PITCH) $(BAND_MOUTH_STACKS) $(CHANNEL_STACKS_INSIDE))
$(PNR_DIR)/3_pdn.odb: $(PNR_STAMPS)/pdn
	$(call pnr_run,pdn)

$(PNR_STAMPS)/place: PNR_FORCE $(PNR_DIR)/3_pdn.odb
	$(call pnr_stamp,$(PNR_DIR)/3_pdn.odb $(PNR_TIMED) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_flops.tcl flow/channel_use.tcl,\
	  $(PLACE_DENSITY) $(GLOBAL_PLACEMENT_ARGS) $(CLOCK_SLEW_LIMIT) $(SPARE_PITCH) $(SPARE_RING_GROUPS))
$(PNR_DIR)/5_place.odb: $(PNR_STAMPS)/place
	$(call pnr_run,place)

$(PNR_STAMPS)/cts: PNR_FORCE $(PNR_DIR)/5_place.odb
	$(call pnr_stamp,$(PNR_DIR)/5_place.odb $(PNR_TIMED) flow/cts.tcl flow/sram_clock.tcl flow/clock_nets.tcl flow/scan_order.tcl flow/scan_flops.tcl,\
	  $(CLOCK_SLEW_LIMIT) $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_ARGS) \
	  $(PORT_SKEW_AIM) \
	  $(SRAM_CLOCK_REQUEST) $(SRAM_CLOCK_ADVANCE_FAST) $(SRAM_CLOCK_ADVANCE_MAX) $(SRAM_CLOCK_GAIN) \
	  $(SLOT_COPY_CLOCK_REQUEST) $(CLOCK_GATE_CELL) $(HOLD_SLACK_MARGIN))
$(PNR_DIR)/6_cts.odb: $(PNR_STAMPS)/cts
	$(call pnr_run,cts)

$(PNR_STAMPS)/grt: PNR_FORCE $(PNR_DIR)/6_cts.odb
	$(call pnr_stamp,$(PNR_DIR)/6_cts.odb $(PNR_TIMED) flow/grt.tcl flow/sram_clock.tcl flow/clock_nets.tcl,\
	  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_SLEW_LIMIT) $(ROUTING_LAYER_ADJUSTMENT) $(GLOBAL_ROUTE_AFTER_REPAIR) $(HOLD_SLACK_MARGIN) $(SRAM_CLOCK_ADVANCE_FAST) $(SRAM_CLOCK_ADVANCE_MAX))
$(PNR_DIR)/7_grt.odb: $(PNR_STAMPS)/grt
	$(call pnr_run,grt)

$(PNR_STAMPS)/route: PNR_FORCE $(PNR_DIR)/7_grt.odb
	$(call pnr_stamp,$(PNR_DIR)/7_grt.odb $(PNR_TIMED) flow/route.tcl flow/sram_clock.tcl,\
	  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(DETAILED_ROUTE_ARGS) $(SRAM_CLOCK_ADVANCE_FAST) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN))
$(PNR_DIR)/8_route.odb: $(PNR_STAMPS)/route
	$(call pnr_run,route)

$(PNR_STAMPS)/final: PNR_FORCE $(PNR_DIR)/8_route.odb
	$(call pnr_stamp,$(PNR_DIR)/8_route.odb $(PNR_TIMED) flow/final.tcl flow/sram_clock.tcl flow/channel_use.tcl,\
	  $(CLOCK_SLEW_LIMIT) $(SRAM_CLOCK_ADVANCE_FAST) $(SRAM_CLOCK_ADVANCE_MAX))
$(PNR_DIR)/9_final.odb: $(PNR_STAMPS)/final
	$(call pnr_run,final)

# GDS AND PICTURE
# KLayout merges the cells' layouts; the SRAMs have no layout and stay empty.
$(PNR_STAMPS)/gds: PNR_FORCE $(PNR_DIR)/9_final.odb
	$(call pnr_stamp,$(PNR_DIR)/9_final.def flow/gds.py)
$(PNR_DIR)/9_final.gds: $(PNR_STAMPS)/gds
	@echo "pnr: gds"
	@$(GDS_TOOL) -zz -r flow/gds.py -rd in_def=$(PNR_DIR)/9_final.def -rd out_gds=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	  -rd gds_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd allow_empty='fakeram_256x128' > $(PNR_LOGS)/gds.log 2>&1 || { tail -20 $(PNR_LOGS)/gds.log; exit 1; }

$(PNR_STAMPS)/picture: PNR_FORCE $(PNR_DIR)/5_place.odb
	$(call pnr_stamp,$(PNR_DIR)/5_place.def flow/picture.tcl)
$(PNR_PICTURE): $(PNR_STAMPS)/picture
	@echo "pnr: picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/5_place.def PICTURE_PNG=$@ PICTURE_LAYERS="" \
	  PICTURE_RESOLUTION=0.25 $(PICTURE_TOOL) -exit flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/picture.log; exit 1; }

# The final layout with its M8 and M9 grid
$(PNR_STAMPS)/grid_picture: PNR_FORCE $(PNR_DIR)/9_final.odb
	$(call pnr_stamp,$(PNR_DIR)/9_final.def flow/picture.tcl)
$(PNR_GRID_PICTURE): $(PNR_STAMPS)/grid_picture
	@echo "pnr: grid picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/9_final.def PICTURE_PNG=$@ PICTURE_LAYERS="M8 M9" \
	  PICTURE_RESOLUTION=0.4 $(PICTURE_TOOL) -exit flow/picture.tcl > $(PNR_LOGS)/grid_picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/grid_picture.log; exit 1; }

# PIN ORDER
# The committed pin order is written again from the netlist's ports on request only.
pnr-pin-order:
	python3 flow/pins.py order $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) -o $(PIN_ORDER)

pnr-clean:
	rm -rf $(PNR_DIR)

# GLOBAL-ROUTE OVERFLOW
# The own checks read the overflow after the repair at global route from this report.
# laypnr prints its final congestion table (GRT-0096) once after the first global route
# and once after the incremental route of the repair; the second table's Total is the
# figure. Any other count of tables is an error, not a zero.
PNR_OVERFLOW := $(PNR_DIR)/reports/overflow.rpt
pnr-overflow: $(PNR_OVERFLOW)
$(PNR_OVERFLOW): $(PNR_DIR)/7_grt.odb
	@awk '/GRT-0096\] Final congestion report/ {tables++; in_table=1; next} \
	  in_table && $$1 == "Total" {total[tables]=$$NF; in_table=0} \
	  END {if (tables != 2 || total[2] !~ /^[0-9]+$$/) exit 1; \
	       print "global_route_overflow_tracks", total[2]}' $(PNR_LOGS)/grt.log > $@.new \
	  || { rm -f $@.new; echo "pnr-overflow: $(PNR_LOGS)/grt.log does not hold two final congestion tables with a total"; exit 1; }
	@mv $@.new $@
	@echo "pnr-overflow: $$(cat $@) (from $(PNR_LOGS)/grt.log)"

.PHONY: pnr-overflow

# PATH CLASSES
# The worst setup path of each path class at a stage, with the launch and capture
# clock latencies, and the sinks' latency range, from a router session of its own.
CLASS_STAGE ?= 6_cts
CLASS_PATHS ?= 6000
CLASS_DIR = $(PNR_DIR)/classes/$(CLASS_STAGE)
pnr-classes:
	@test -f $(PNR_DIR)/$(CLASS_STAGE).odb || { echo "pnr-classes: no $(CLASS_STAGE).odb in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CLASS_DIR)
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_DIR=$(CLASS_DIR) CLASS_PATHS=$(CLASS_PATHS) \
	  $(PNR_ROUTER) -exit flow/path_classes.tcl > $(CLASS_DIR)/classes.log 2>&1 || { tail -20 $(CLASS_DIR)/classes.log; exit 1; }
	@python3 scripts/path_classes.py --paths $(CLASS_DIR)/setup_paths.json --arrivals $(CLASS_DIR)/clock_arrivals.tsv \
	  --title "$(DESIGN_NAME) $(REVISION) in $(PNR_DIR) at $(CLASS_STAGE)" > $(REPORTS_DIR)/classes_$(CLASS_STAGE).rpt
	@cat $(REPORTS_DIR)/classes_$(CLASS_STAGE).rpt

.PHONY: pnr-classes
