# C0 SYNTHESIS
# C0's copy of the RTL (build/c0/src, from mk/c0_src.mk) is synthesized as A0 is, with
# tools/synth.tcl, against C0's function-mode constraints (714 ps clk). Uses TOP,
# SYNTH_LIBS and content_stamp of synth.mk.
C0_SYNTH_DIR := build/c0/synth
C0_SYNTH_NETLIST := $(C0_SYNTH_DIR)/$(TOP).v
C0_SYNTH_SDC := constraints/c0/func.sdc
C0_SYNTH_RTL = $(patsubst build/c0/src/%,$(C0_SYNTH_DIR)/source/%,$(C0_RTL_FILES))

$(C0_SYNTH_DIR)/inputs.sha256: build/c0/src/.done FORCE
	$(call content_stamp,gatesyn --version; echo $(C0_RTL_FILES) $(SYNTH_LIBS),$(C0_RTL_FILES) $(wildcard constraints/*.sdc constraints/c0/*.sdc constraints/revision*) /opt/signoff/sdc.tcl tools/synth.tcl)

$(C0_SYNTH_NETLIST) $(C0_SYNTH_DIR)/summary.txt &: $(C0_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of C0, log in $(C0_SYNTH_DIR)/synth.log"
	@rm -rf $(C0_SYNTH_NETLIST) $(C0_SYNTH_DIR)/summary.txt $(C0_SYNTH_DIR)/source
	@mkdir -p $(C0_SYNTH_DIR)/source
	@cd build/c0/src && cp --parents $(patsubst build/c0/src/%,%,$(C0_RTL_FILES)) $(CURDIR)/$(C0_SYNTH_DIR)/source/
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(C0_SYNTH_DIR) $(C0_SYNTH_SDC) $(C0_SYNTH_RTL) > $(C0_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(C0_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042|OUT-0' $(C0_SYNTH_DIR)/synth.log || true
	@cat $(C0_SYNTH_DIR)/summary.txt

c0-synth: $(C0_SYNTH_NETLIST)

.PHONY: c0-synth
