# SYNTHESIS
TOP := almandine_iotlb
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow corner in three threshold flavours. The first file sets the units (ps, fF),
# so the SRAM's view, which is in ns and pF, goes last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

SYNTH_INPUTS := $(RTL_FILES) $(wildcard constraints/*.sdc constraints/revision*) /opt/signoff/sdc.tcl tools/synth.tcl

# Synthesis reads a copy of the RTL taken at its start, and the equivalence
# reference reads the same copy, so an edit made during a run cannot part them.
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))

# A stage runs again when the content of its inputs changes, not their dates. Its
# stamp holds the hashes and is rewritten only when they differ, so its date
# moves only then.
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,gatesyn --version; echo $(RTL_FILES) $(SYNTH_LIBS),$(SYNTH_INPUTS))

$(SYNTH_NETLIST) $(SYNTH_DIR)/summary.txt $(SYNTH_RTL) &: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/source
	@mkdir -p $(SYNTH_DIR)/source
	@cp --parents $(RTL_FILES) $(SYNTH_DIR)/source/
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042|OUT-0' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

FORCE:

.PHONY: synth FORCE
