# EQUIVALENCE
# Include after synth.mk. The netlist defaults to synthesis, and the layout flow
# passes its last netlist as EQ_NETLIST.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := build/eqcheck

# eqcheck refuses a path through a symbolic link, and build is one, so the run
# goes in the real folder with its inputs one folder below.
EQ_RUN = $(abspath $(realpath build))/eqcheck

$(EQ_DIR)/inputs.sha256: FORCE | $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call content_stamp,eqcheck --version; gatesyn --version; echo $(RTL_FILES) $(SYNTH_LIBS) $(EQ_NETLIST),\
	  $(SYNTH_RTL) $(EQ_NETLIST) tools/eqcheck_job.py)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@echo "equivalence of $(EQ_NETLIST) with the RTL, in $(EQ_RUN)"
	@rm -f $@
	@rm -rf $(EQ_RUN)/reference
	@mkdir -p $(EQ_RUN)/reference
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_RUN)/reference/ref.found -o $(EQ_RUN)/reference/ref.v $(SYNTH_RTL) \
	  > $(EQ_RUN)/reference/ref.log 2>&1 || { tail -20 $(EQ_RUN)/reference/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --top $(TOP) --netlist $(EQ_NETLIST) --reference $(EQ_RUN)/reference \
	  --hints $(SYNTH_DIR)/stages $(addprefix --lib ,$(SYNTH_LIBS)) --clock clk --clock ring_clk \
	  --threads 4 --wall 3600 --run $(EQ_RUN)
	@cd $(EQ_RUN) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' run.log; \
	  if [ $$status -eq 0 ]; then cp run.log pass; else echo "eqcheck exit $$status"; exit 1; fi

eqcheck: $(EQ_DIR)/pass

.PHONY: eqcheck

equiv: eqcheck

.PHONY: equiv

# B0
# The ECO's netlist is taken as built (-o), so that the rules of the A0 layout, which
# name the netlist they prove, do not remake it.
equiv-b0:
	@test -f $(B0_DIR)/9_final.v || { echo "equiv-b0: no B0 netlist in $(B0_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(B0_DIR)/9_final.v EQ_DIR=$(B0_DIR)/eqcheck \
	  EQ_RUN=$(abspath $(realpath $(B0_DIR)))/eqcheck -o $(B0_DIR)/9_final.v

.PHONY: equiv-b0
