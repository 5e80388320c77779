# C0 EQUIVALENCE
# C0's final netlist against its patched RTL, with eqcheck.mk's job script. The reference
# is written from the copy that C0's synthesis read (c0_synth.mk), whose stages give the
# hints. Netlist and synthesis are taken as built, because remaking either would start
# the layout flow again, so a copy that no longer matches the patched RTL fails here.
# eqcheck refuses a path through a symbolic link, so the run goes in the real folder.
C0_EQ_NETLIST = $(C0_LAYOUT)/9_final.v
C0_EQ_DIR = $(C0_CHECKS_DIR)/eqcheck
C0_EQ_THREADS ?= 4

equiv-c0: build/c0/src/.done
	@test -f $(C0_EQ_NETLIST) || { echo "equiv-c0: no final netlist $(C0_EQ_NETLIST)"; exit 1; }
	@test -f $(C0_SYNTH_NETLIST) -a -d $(C0_SYNTH_DIR)/stages || { echo "equiv-c0: no C0 synthesis in $(C0_SYNTH_DIR)"; exit 1; }
	@for file in $(C0_RTL_FILES); do \
	  cmp -s $$file $(C0_SYNTH_DIR)/source/$${file#build/c0/src/} \
	    || { echo "equiv-c0: $$file differs from the copy that C0's synthesis read"; exit 1; }; \
	done
	@mkdir -p $(C0_EQ_DIR)
	@run=$$(realpath $(C0_EQ_DIR)) && [ -d "$$run" ] || exit 1; \
	  echo "equivalence of $(C0_EQ_NETLIST) with C0's patched RTL, in $$run"; \
	  rm -rf $$run/reference $$run/inputs $$run/pass $$run/run.log; \
	  mkdir -p $$run/reference; \
	  gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $$run/reference/ref.found -o $$run/reference/ref.v $(C0_SYNTH_RTL) \
	    > $$run/reference/ref.log 2>&1 || { tail -20 $$run/reference/ref.log; exit 1; }; \
	  python3 tools/eqcheck_job.py --top $(TOP) --netlist $(C0_EQ_NETLIST) --reference $$run/reference \
	    --hints $(C0_SYNTH_DIR)/stages $(addprefix --lib ,$(SYNTH_LIBS)) --clock clk --clock ring_clk \
	    --threads $(C0_EQ_THREADS) --wall 3600 --run $$run || exit 1; \
	  cd $$run && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' run.log; \
	  if [ $$status -eq 0 ]; then cp run.log pass; else echo "equiv-c0: eqcheck exit $$status, log in $$run/run.log"; exit 1; fi

.PHONY: equiv-c0
