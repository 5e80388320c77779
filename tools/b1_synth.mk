# B1 SYNTHESIS
# The patched RTL of B1 (build/b1/src, from mk/b1_src.mk) is synthesized as A0
# is, with tools/synth.tcl, into build/b1/synth. It is the reference that the
# B1 netlist is proved against. Uses TOP, SYNTH_LIBS, SYNTH_SDC and content_stamp
# of synth.mk.
B1_SYNTH_DIR := build/b1/synth
B1_SYNTH_NETLIST := $(B1_SYNTH_DIR)/$(TOP).v
B1_SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/b1/design.json"))["files"]))')
B1_SYNTH_RTL := $(patsubst build/b1/src/%,$(B1_SYNTH_DIR)/source/%,$(B1_SYNTH_FILES))

# Registers that B1 adds, by their RTL names, which the netlist must keep
B1_SYNTH_REGISTERS := sweep_miss_e3 sweep_miss_e4 u_sweep_miss_sync.stage u_sweep_miss_sync.q \
  u_ring.u_config_regs.sweep_miss

$(B1_SYNTH_DIR)/inputs.sha256: build/b1/src/.done FORCE
	$(call content_stamp,gatesyn --version; echo $(B1_SYNTH_FILES) $(SYNTH_LIBS),$(B1_SYNTH_FILES) $(wildcard constraints/*.sdc constraints/revision*) /opt/signoff/sdc.tcl tools/synth.tcl)

$(B1_SYNTH_NETLIST) $(B1_SYNTH_DIR)/summary.txt &: $(B1_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of B1, log in $(B1_SYNTH_DIR)/synth.log"
	@rm -rf $(B1_SYNTH_NETLIST) $(B1_SYNTH_DIR)/summary.txt $(B1_SYNTH_DIR)/source
	@mkdir -p $(B1_SYNTH_DIR)/source
	@cd build/b1/src && cp --parents $(patsubst build/b1/src/%,%,$(B1_SYNTH_FILES)) $(CURDIR)/$(B1_SYNTH_DIR)/source/
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(B1_SYNTH_DIR) $(SYNTH_SDC) $(B1_SYNTH_RTL) > $(B1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(B1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042|OUT-0' $(B1_SYNTH_DIR)/synth.log || true
	@cat $(B1_SYNTH_DIR)/summary.txt

# Each added register is kept under its own name, with its polarity.
b1-synth: $(B1_SYNTH_NETLIST)
	@for name in $(B1_SYNTH_REGISTERS); do \
	  awk -F'\t' -v name=$$name '$$1 == name && $$2 == "kept" { found = 1 } END { exit !found }' \
	    $(B1_SYNTH_DIR)/$(TOP).registers.tsv || { echo "b1-synth: register $$name not kept"; exit 1; }; \
	done
	@echo "b1-synth: $(words $(B1_SYNTH_REGISTERS)) added registers kept by name"

.PHONY: b1-synth
