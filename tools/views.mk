# HAND-OFF VIEWS
# laypnr writes the views of a routed layout for the chip's top level into LAYOUT/handoff:
#   make handoff                          A0, from build/pnr
#   make handoff-b0                       B0, from build/b0 with the constraints of constraints/b0
#   make handoff-b1                       B1, from build/b1 with B0's constraints
#   make handoff-c0                       C0, from build/c0/eco with the constraints of constraints/c0
#   make handoff LAYOUT=DIR STEPPING=B0   any routed folder that holds 9_final.odb and 9_final.gds
# The layout is taken as it stands. No rule here has a layout file as a prerequisite,
# because pnr.mk's stamps would then redo stages on any new constraint.

LAYOUT ?= $(PNR_DIR)
STEPPING ?= A0
B0_LAYOUT ?= $(or $(B0_DIR),build/b0)
C0_LAYOUT ?= build/c0/eco
VIEWS_THREADS ?= 2

HANDOFF_DIR = $(LAYOUT)/handoff
HANDOFF_WORK = $(LAYOUT)/handoff_work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_STAMP = $(HANDOFF_WORK)/layout.sha256
VIEW_BASE = $(HANDOFF_DIR)/$(DESIGN_NAME)

VIEW_CORNERS := ss tt ff
VIEW_MODES := func scan_shift
LEF_PINS_BAD := tests/cases/lef_pins_bad

# Each revision's mode files set revision and read A0's, which take the period and limits
# from the revision table. B1 keeps B0's limits and constraints.
SDC_DIR_A0 := constraints
SDC_DIR_B0 := constraints/b0
SDC_DIR_B1 := constraints/b0
SDC_DIR_C0 := constraints/c0
HANDOFF_SDC_DIR = $(or $(SDC_DIR_$(STEPPING)),$(error handoff: STEPPING must be A0, B0, B1 or C0, not $(STEPPING)))
HANDOFF_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/b0/*.sdc constraints/c0/*.sdc))
HANDOFF_REVISION := constraints/revisions.txt constraints/revision.tcl
HANDOFF_SDC_COPY = $(HANDOFF_WORK)/constraints
HANDOFF_PERIOD = $(or $(shell awk '$$1 == "$(STEPPING)" {print $$2}' constraints/revisions.txt),$(error handoff: constraints/revisions.txt has no row $(STEPPING)))

HANDOFF_VIEWS = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_BASE)_$(mode).sdc) \
  $(HANDOFF_DIR)/README.rst

.PHONY: handoff handoff-b0 handoff-b1 handoff-c0 check-lef-pins check-lef-pins-bad VIEWS_FORCE

handoff: $(HANDOFF_VIEWS)
	@python3 scripts/check_lef_pins.py --lef $(VIEW_BASE).lef --order $(PIN_ORDER)
	@$(MAKE) --no-print-directory check-views check-views-raw LAYOUT=$(LAYOUT) STEPPING=$(STEPPING)
	@echo "handoff: $(STEPPING) views of $(LAYOUT) in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && du -h --apparent-size $(notdir $(HANDOFF_VIEWS))

handoff-b0:
	$(MAKE) handoff LAYOUT=$(B0_LAYOUT) STEPPING=B0

handoff-b1:
	$(MAKE) handoff LAYOUT=$(or $(B1_DIR),build/b1) STEPPING=B1

handoff-c0:
	$(MAKE) handoff LAYOUT=$(C0_LAYOUT) STEPPING=C0

# $(1) view, $(2) log name, $(3) settings, $(4) files written
define views_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@rm -f $(4)
	@echo "handoff: $(2)"
	@start=$$SECONDS; \
	  RESULTS_DIR=$(LAYOUT) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) VIEW=$(1) \
	  NUM_CORES=$(VIEWS_THREADS) $(3) \
	  $(PNR_ROUTER) -exit flow/views.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -25 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
	  for file in $(4); do \
	    test -s $$file || { echo "handoff: $(2) wrote no $$file, log in $(HANDOFF_LOGS)/$(2).log"; exit 1; }; \
	  done; \
	  echo "handoff: $(2) took $$((SECONDS - start)) s"
endef

# LAYOUT
$(HANDOFF_STAMP): VIEWS_FORCE
	@test -f $(LAYOUT)/9_final.odb -a -f $(LAYOUT)/9_final.gds \
	  || { echo "handoff: no routed layout (9_final.odb, 9_final.gds) in $(LAYOUT)"; exit 1; }
	@python3 flow/stamp.py $@ $(LAYOUT)/9_final.odb $(LAYOUT)/9_final.gds -- $(STEPPING) $(HANDOFF_SDC_DIR) $(HANDOFF_PERIOD)

$(VIEW_BASE).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(LAYOUT)/9_final.gds $@

# ABSTRACT, NETLIST AND WIRES
$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).spef &: $(HANDOFF_STAMP) flow/views.tcl
	$(call views_run,abstract,abstract,,$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).spef)

# TIMING VIEWS
# The views are written from a copy of the constraints without set_driving_cell. A model
# writer that counts the clock port's driver adds its delay to every arc (about 25 ps on
# ASAP7). laypnr 0.25.0 wrote the same TT view from either, and the copy guards against a
# version that counts it. The SDC views keep the drivers. revision.tcl and the revision
# table go into the copy unchanged, since A0's mode files source them from their own folder.
$(HANDOFF_SDC_COPY)/copied: $(HANDOFF_CONSTRAINTS) $(HANDOFF_REVISION) tools/views.mk
	@rm -rf $(@D)
	@if grep -q '^[[:space:]]*set_driving_cell.*\\$$' $(HANDOFF_CONSTRAINTS); then \
	  echo "handoff: a set_driving_cell line runs on to the next, which the copy cannot drop"; exit 1; fi
	@for file in $(HANDOFF_CONSTRAINTS); do \
	  copy=$(HANDOFF_WORK)/$$file; mkdir -p $$(dirname $$copy); \
	  { echo "# $$file without its driving cells, copied by make for the timing views"; \
	    grep -v '^[[:space:]]*set_driving_cell' $$file; } > $$copy; \
	done
	@cp $(HANDOFF_REVISION) $(@D)/
	@if grep -rq set_driving_cell $(@D); then \
	  grep -rn set_driving_cell $(@D); echo "handoff: driving cells left in the copied constraints"; exit 1; fi
	@echo "handoff: constraints copied without $$(cat $(HANDOFF_CONSTRAINTS) | grep -c '^[[:space:]]*set_driving_cell') set_driving_cell lines"
	@touch $@

# Only the corner's own libraries are loaded in each session. laypnr 0.25.0's
# write_timing_model derates the setup and hold arcs but writes the clock-to-output and
# clock-tree arcs from underated delays, and it does not follow a full adder's arc from CON
# to SN, so some hold arcs come out below the block's own requirement. derate_view.py
# scales the underated arcs by the constraints' derates. align_view.py then moves each
# setup and hold table by a constant onto the block's own timing of the same paths, taken
# in a session of the same corner at ideal port transitions (the reference).
VIEW_DERATE_SDC := constraints/almandine_iotlb.sdc
VIEW_RAW = $(HANDOFF_WORK)/$(DESIGN_NAME)_$(1).raw.lib
VIEW_DERATED = $(HANDOFF_WORK)/$(DESIGN_NAME)_$(1).derated.lib
VIEW_REFERENCE = $(HANDOFF_WORK)/reference_$(1).json

# The check compares every view a second time at this port transition, clocks included,
# where the alignment takes nothing from the block. 40 ps is on the index of every table.
VIEW_TRANSITION := 40
VIEW_DRIVEN_DIR = $(HANDOFF_WORK)/transition_$(VIEW_TRANSITION)ps
VIEW_DRIVEN = $(VIEW_DRIVEN_DIR)/reference_$(1).json

$(HANDOFF_WORK)/$(DESIGN_NAME)_%.raw.lib: $(VIEW_BASE).spef $(HANDOFF_SDC_COPY)/copied flow/views.tcl
	$(call views_run,timing,timing_$*,VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_SDC_DIR)/func.sdc,$@)

$(HANDOFF_WORK)/reference_%.json $(VIEW_DRIVEN_DIR)/reference_%.json &: $(VIEW_BASE).spef $(HANDOFF_SDC_COPY)/copied flow/views.tcl
	@mkdir -p $(VIEW_DRIVEN_DIR)
	$(call views_run,reference,reference_$*,VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_SDC_DIR)/func.sdc \
	  VIEW_JSON=$(call VIEW_REFERENCE,$*) VIEW_TRANSITION=$(VIEW_TRANSITION) VIEW_JSON_DRIVEN=$(call VIEW_DRIVEN,$*),\
	  $(call VIEW_REFERENCE,$*) $(call VIEW_DRIVEN,$*))

$(HANDOFF_WORK)/$(DESIGN_NAME)_%.derated.lib: $(HANDOFF_WORK)/$(DESIGN_NAME)_%.raw.lib scripts/derate_view.py scripts/liberty.py $(VIEW_DERATE_SDC)
	python3 scripts/derate_view.py --raw $< --sdc $(VIEW_DERATE_SDC) --out $@

$(VIEW_BASE)_%.lib: $(HANDOFF_WORK)/$(DESIGN_NAME)_%.derated.lib $(HANDOFF_WORK)/reference_%.json scripts/align_view.py scripts/liberty.py
	python3 scripts/align_view.py --view $< --reference $(call VIEW_REFERENCE,$*) --out $@ \
	  --moves $(HANDOFF_WORK)/moves_$*.txt

# Every view against the block's own timing at ideal port transitions and again at
# VIEW_TRANSITION. The view as the router wrote it must fail on its clock-to-output and
# clock-tree arcs; the derated view before alignment is checked too, and its misses shown.
.PHONY: check-views check-views-raw check-views-bad
check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib $(call VIEW_REFERENCE,$(corner)) $(call VIEW_DRIVEN,$(corner)))
	@status=0; for corner in $(VIEW_CORNERS); do \
	  for folder in $(HANDOFF_WORK) $(VIEW_DRIVEN_DIR); do \
	    log=$$folder/check_views_$$corner.txt; \
	    python3 scripts/check_views.py --lib $(VIEW_BASE)_$$corner.lib --reference $$folder/reference_$$corner.json \
	      --sdc $(VIEW_DERATE_SDC) --pending signoff/pending > $$log 2>&1 || status=1; \
	    grep -v '^open [^ ]\|^FAIL \|^note \|^\.\.\. and' $$log; \
	    grep '^FAIL ' $$log | head -10; \
	  done; \
	done; exit $$status

check-views-raw: $(foreach corner,$(VIEW_CORNERS),$(call VIEW_RAW,$(corner)) $(call VIEW_DERATED,$(corner)) $(call VIEW_REFERENCE,$(corner)))
	@for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF_WORK)/check_views_raw_$$corner.txt; \
	  python3 scripts/check_views.py --lib $(HANDOFF_WORK)/$(DESIGN_NAME)_$$corner.raw.lib \
	    --reference $(HANDOFF_WORK)/reference_$$corner.json --sdc $(VIEW_DERATE_SDC) --pending /dev/null > $$log 2>&1; \
	  status=$$?; \
	  [ $$status = 1 ] || { cat $$log; echo "check-views-raw: the underated $$corner view gave status $$status, not 1"; exit 1; }; \
	  for kind in late early tree_late tree_early; do \
	    grep -q "^FAIL .* $$kind " $$log || { cat $$log; echo "check-views-raw: no $$kind arc of the underated $$corner view failed"; exit 1; }; \
	  done; \
	  echo "check-views-raw: the underated $$corner view fails: $$(grep '^check_views: [0-9]* failures' $$log)"; \
	  log=$(HANDOFF_WORK)/check_views_derated_$$corner.txt; \
	  python3 scripts/check_views.py --lib $(HANDOFF_WORK)/$(DESIGN_NAME)_$$corner.derated.lib \
	    --reference $(HANDOFF_WORK)/reference_$$corner.json --sdc $(VIEW_DERATE_SDC) --pending /dev/null > $$log 2>&1; \
	  status=$$?; \
	  [ $$status -le 1 ] || { cat $$log; echo "check-views-raw: the derated $$corner view gave status $$status"; exit 1; }; \
	  grep -q '^check_views: ' $$log || { cat $$log; echo "check-views-raw: no result for the derated $$corner view"; exit 1; }; \
	  echo "check-views-raw: the derated $$corner view before alignment: $$(tail -n 1 $$log | sed 's/^check_views: //')"; \
	  grep '^  setup \|^  hold ' $$log; \
	done

# Small views with a known fault each, from tests/cases/views_bad: README.rst there says
# what each holds. good must pass; every other case must fail with the line named.
VIEWS_BAD := tests/cases/views_bad
check-views-bad:
	@for expect in $(VIEWS_BAD)/*.expect; do \
	  case=$${expect%.expect}; name=$$(basename $$case); \
	  want=$$(sed -n '1s/^exit \([0-2]\)$$/\1/p' $$expect); \
	  [ -n "$$want" ] || { echo "$$name: no exit status on the first line of $$expect"; exit 1; }; \
	  reference=$$case.json; [ -f $$reference ] || reference=$(VIEWS_BAD)/reference.json; \
	  pending=$$case.pending; [ -f $$pending ] || pending=/dev/null; \
	  output=$$(python3 scripts/check_views.py --lib $$case.lib --reference $$reference \
	    --sdc $(VIEWS_BAD)/load.sdc --pending $$pending 2>&1); status=$$?; \
	  if [ $$status -ne $$want ]; then echo "$$output"; echo "$$name: exit $$status, not $$want"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" <<< "$$output" || { echo "$$output"; echo "$$name: missing '$$line'"; exit 1; }; \
	  done < <(tail -n +2 $$expect); \
	  echo "$$name: exit $$status as expected"; \
	done
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	python3 scripts/align_view.py --view $(VIEWS_BAD)/hold_optimistic.lib --reference $(VIEWS_BAD)/reference.json \
	  --out $$work/aligned.lib > $$work/align.txt || { cat $$work/align.txt; exit 1; }; \
	python3 scripts/check_views.py --lib $$work/aligned.lib --reference $(VIEWS_BAD)/reference.json \
	  --sdc $(VIEWS_BAD)/load.sdc --pending /dev/null > $$work/check.txt \
	  || { cat $$work/align.txt $$work/check.txt; echo "hold_optimistic, aligned: the check fails"; exit 1; }; \
	echo "hold_optimistic, aligned: exit 0 as expected"; \
	python3 scripts/align_view.py --view $(VIEWS_BAD)/hold_slope.lib --reference $(VIEWS_BAD)/reference.json \
	  --out $$work/aligned.lib > $$work/align.txt || { cat $$work/align.txt; exit 1; }; \
	python3 scripts/check_views.py --lib $$work/aligned.lib --reference $(VIEWS_BAD)/hold_slope.json \
	  --sdc $(VIEWS_BAD)/load.sdc --pending /dev/null > $$work/check.txt; status=$$?; \
	[ $$status = 1 ] && grep -q '^FAIL a hold rise (clk)' $$work/check.txt \
	  || { cat $$work/align.txt $$work/check.txt; echo "hold_slope, aligned: exit $$status, not 1 on its hold arcs"; exit 1; }; \
	echo "hold_slope, aligned: exit 1 as expected at 40 ps"

# CONSTRAINTS BY MODE
$(VIEW_BASE)_%.sdc: $(VIEW_BASE).spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_REVISION) flow/views.tcl
	$(call views_run,constraints,sdc_$*,VIEW_MODE=$* VIEW_SDC=$(HANDOFF_SDC_DIR)/$*.sdc,$@)

# README
define HANDOFF_README
=================================
almandine_iotlb views, $(STEPPING)
=================================

These are the views of the routed almandine_iotlb block of revision $(STEPPING), which
``make handoff LAYOUT=$(LAYOUT) STEPPING=$(STEPPING)`` wrote from the layout in
``$(LAYOUT)``. The block is one flat level in ASAP7 with 24 fakeram_256x128 SRAMs.
Its clocks are clk ($(HANDOFF_PERIOD) ps) and ring_clk (4 ns).

Views
=====

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
almandine_iotlb.gds                 the layout's GDS (9_final.gds), with the SRAMs as empty cells
almandine_iotlb.lef                 abstract: signal pins, VDD and VSS on M9, each layer in use blocked
almandine_iotlb.v                   routed netlist, without supply connections
almandine_iotlb.spef                extracted wires, for every corner
almandine_iotlb_ss.lib              timing view at SS (0.63 V, 100 C), function mode
almandine_iotlb_tt.lib              timing view at TT (0.70 V, 25 C), function mode
almandine_iotlb_ff.lib              timing view at FF (0.77 V, 0 C), function mode
almandine_iotlb_func.sdc            constraints of the function mode
almandine_iotlb_scan_shift.sdc      constraints of the scan shift mode
==================================  ==========================================================

How they were made
==================

- Each timing view comes from a router session of its own, with only that corner's
  libraries loaded, the extracted wires and the function mode's constraints with
  clocks propagated. The constraints were a copy without set_driving_cell, so that
  the clock port's driver is not counted into every arc. The SDC files keep the drivers.
- The router's model writer leaves two kinds of arc wrong, and both are mended after
  it. The clock-to-output and clock-tree arcs come without the block's derates, so
  scripts/derate_view.py scales them by the derates, since every cell and net on them
  has the same one. The writer also misses some input paths (a full adder's arc from
  its CON output to its SN output), so a hold arc could come out below the block's own
  requirement and a setup arc above it. scripts/align_view.py therefore moves every
  setup and hold table by one constant, so that at ideal port transitions it equals
  the block's own timing of the same paths at the same corner, from another such
  session. The shape of each table over the transitions stays the writer's. Every
  table's move is listed in moves_ss.txt, _tt.txt and _ff.txt in handoff_work.
- Each view was then compared with the block's own timing at the same corner (make
  check-views): every port arc at the SDC's output load, once at ideal port
  transitions and once with $(VIEW_TRANSITION) ps on every port, clocks included. The
  second comparison takes nothing from the alignment. No arc may differ by more than
  3 ps either way. The results are check_views_ss.txt, _tt.txt and _ff.txt in
  handoff_work and in handoff_work/transition_$(VIEW_TRANSITION)ps.
- The SDC files are the mode constraints as the router read them behind the clock tree.
  Port budgets refer to the register nearest the mean clock arrival at SS and FF, as in
  the layout flow.
- The platform's extraction rules hold one process model, so one SPEF serves SS, TT
  and FF. Sign-off also extracts ASAP7 with a single set.

Estimates and limits
====================

- The SRAM has a typical view only. Every view uses it, with the SDC's derate of 10%
  either way, so arcs through the SRAMs are estimates at every corner.
- Every arc carries the block's derates (5% on cells and nets, late and early), and
  the chip adds none of its own. Transitions are not derated.
- Arcs were compared at two port transitions only. Elsewhere in a setup or hold table
  the writer's shape, moved by its difference at ideal transitions, is assumed to hold.
- The clock uncertainty is left out of every arc, because the chip applies its own.
- The resets (rst_n, ring_rst_n) are timed in the block under a maximum delay from an
  unclocked port; their arcs in the views are not compared.
- scan_en has no arcs, because the function mode holds it low. Inputs that drive only
  their port buffer have none either.
endef

$(HANDOFF_DIR)/README.rst: export HANDOFF_TEXT = $(HANDOFF_README)
$(HANDOFF_DIR)/README.rst: $(HANDOFF_STAMP) tools/views.mk constraints/revisions.txt
	@mkdir -p $(@D)
	@printf '%s\n' "$$HANDOFF_TEXT" > $@
	@echo "handoff: README.rst"

# PIN CHECK
check-lef-pins:
	python3 scripts/check_lef_pins.py --lef $(VIEW_BASE).lef --order $(PIN_ORDER)

# The first line of each .expect file gives the exit status, the others lines that the
# output must hold. tolerated.lef must pass: pins on two layers swapped by one place.
check-lef-pins-bad:
	@for expect in $(LEF_PINS_BAD)/*.expect; do \
	  case=$${expect%.expect}; name=$$(basename $$case); \
	  want=$$(sed -n '1s/^exit \([0-2]\)$$/\1/p' $$expect); \
	  [ -n "$$want" ] || { echo "$$name: no exit status on the first line of $$expect"; exit 1; }; \
	  output=$$(python3 scripts/check_lef_pins.py --lef $$case.lef --order $(LEF_PINS_BAD)/order.txt \
	    --macro lef_pins_case); \
	  status=$$?; \
	  if [ $$status -ne $$want ]; then echo "$$output"; echo "$$name: exit $$status, not $$want"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" <<< "$$output" || { echo "$$output"; echo "$$name: missing '$$line'"; exit 1; }; \
	  done < <(tail -n +2 $$expect); \
	  echo "$$name: exit $$status as expected, $$(grep -c '^FAIL' <<< "$$output") failures"; \
	done
