# SIMULATION
# The bench runs of design.json, in Poppy (four states) and in Verilator, which
# sign-off uses. Local runs add our own models of the SRAM and the clock-gate
# cell, since sign-off brings its own.
SIM_DIR := build/sim
SIM_MODELS := tb/models/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
# The clock period of the revision being built (REVISION, from flow/config.mk), in ns
PERIOD_NS = $(or $(shell awk -v revision=$(REVISION) '$$1 == revision && NF == 4 { print $$2 / 1000 }' constraints/revisions.txt),\
  $(error no row of revision '$(REVISION)' in constraints/revisions.txt))

$(SIM_DIR)/files.f: design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@

# Poppy, one log a run; a run passes on exit 0 with BENCH PASS as its last line
sim: $(SIM_DIR)/files.f
	@fail=0; for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy.$$run.log; \
	  poppy sim --timescale 1ns/1ps -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run (exit $$status, $$log)"; fail=1; fi; \
	done; exit $$fail

# Random start state of the design, as sign-off's gate simulation draws it
sim-random: $(SIM_DIR)/files.f
	@fail=0; for seed in 1 2 3; do for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy.random$$seed.$$run.log; \
	  poppy sim --timescale 1ns/1ps -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $$seed --two-state=random:$$seed \
	    --two-state-module $(TOP) $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass random $$seed $$run"; else echo "FAIL random $$seed $$run ($$log)"; fail=1; fi; \
	done; done; exit $$fail

# Poppy with two sweep slots in the design and the bench, for the fill tests
SLOTS2_DIR := build/sim_slots2
SLOTS2_RUNS := +test=fill_domains,+seed=1 +test=fills,+seed=1 +test=fills,+seed=2

sim-slots2: $(SIM_DIR)/files.f
	@mkdir -p $(SLOTS2_DIR)
	@fail=0; for run in $(SLOTS2_RUNS); do \
	  log=$(SLOTS2_DIR)/poppy.$$run.log; \
	  poppy sim --timescale 1ns/1ps +define+BENCH_SLOTS=2 -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass slots2 $$run"; else echo "FAIL slots2 $$run (exit $$status, $$log)"; fail=1; fi; \
	done; exit $$fail

$(SIM_DIR)/verilator/bench: $(SIM_DIR)/files.f
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --assert --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(@D) -o bench -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator.build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/verilator.build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/bench
	@fail=0; for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/verilator.$$run.log; \
	  $(SIM_DIR)/verilator/bench $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $$log | sed 's/^- .*//'); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$run"; else echo "FAIL $$run ($$log)"; fail=1; fi; \
	done; exit $$fail

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: sim sim-random sim-slots2 sim-verilator tools-present
