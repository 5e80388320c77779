# WORKLOAD ACTIVITY
# The workload run of the bench in Verilator, with a SAIF trace of the design for
# the cell power of the static drop. The bench has no dump of its own, so a small
# module bound into it opens the trace (file name from +saif).
ACTIVITY_DIR := build/activity
ACTIVITY_RUN := $(filter +test=workload%,$(BENCH_RUNS))
ACTIVITY_SAIF ?= $(ACTIVITY_DIR)/workload.saif
ACTIVITY_THREADS ?= 4
comma := ,

$(ACTIVITY_DIR)/trace.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module activity_trace;' \
	  '  string file_name;' \
	  '  initial begin' \
	  '    if (!$$value$$plusargs("saif=%s", file_name)) file_name = "workload.saif";' \
	  '    $$dumpfile(file_name);' \
	  '    $$dumpvars(0, $(BENCH_TOP).dut);' \
	  '  end' \
	  'endmodule' \
	  'bind $(BENCH_TOP) activity_trace activity_trace_inst ();' > $@

$(ACTIVITY_DIR)/obj/bench: $(SIM_DIR)/files.f $(ACTIVITY_DIR)/trace.sv
	@echo "activity: building the bench with a SAIF trace, log in $(ACTIVITY_DIR)/build.log"
	@verilator --binary --timing -j $(ACTIVITY_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --assert \
	  --timescale 1ns/1ps --trace-saif --trace-underscore \
	  --top-module $(BENCH_TOP) --Mdir $(@D) -o bench -f $(SIM_DIR)/files.f $(ACTIVITY_DIR)/trace.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(ACTIVITY_DIR)/build.log; exit 1; }

# The trace counts only from a run that passed.
$(ACTIVITY_SAIF): $(ACTIVITY_DIR)/obj/bench
	@test -n "$(ACTIVITY_RUN)" || { echo "activity: design.json has no workload run"; exit 1; }
	@rm -f $@
	@echo "activity: $(ACTIVITY_RUN) into $@"
	@$(ACTIVITY_DIR)/obj/bench $(subst $(comma), ,$(ACTIVITY_RUN)) +period_ns=$(PERIOD_NS) +saif=$@.part \
	  > $(ACTIVITY_DIR)/workload.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/workload.log; then \
	    tail -5 $(ACTIVITY_DIR)/workload.log; echo "activity: workload run failed (exit $$status)"; exit 1; fi
	@mv $@.part $@

activity: $(ACTIVITY_SAIF)

power-grid: $(POWER_ACTIVITY)

.PHONY: activity
