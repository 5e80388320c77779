# SPARE CELLS
# The census of the spare groups in the routed layout, and the clock of every spare
# flop in its netlist. Neither starts the layout flow: a missing file fails as unread.
SPARE_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := $(foreach vt,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPARE_LEF_DIR)/fakeram_256x128.lef
SPARES_BAD := tests/cases/spares_bad
SPARE_CASE_LEFS := $(SPARE_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(SPARES_BAD)/cases.lef

check-spares:
	python3 scripts/check_spares.py census --def $(PNR_DIR)/9_final.def --lef $(SPARE_LEFS)

check-spare-clocks:
	python3 scripts/check_spares.py clocks --netlist $(PNR_DIR)/9_final.v --lef $(SPARE_LEFS)

# Each case must end with the exit status on the first line of its .expect file and
# print every other line of it. census_* cases read a DEF, clocks_* cases a netlist.
check-spares-bad:
	@for expect in $(SPARES_BAD)/*.expect; do \
	  case=$${expect%.expect}; name=$$(basename $$case); \
	  want=$$(sed -n '1s/^exit \([0-2]\)$$/\1/p' $$expect); \
	  [ -n "$$want" ] || { echo "$$name: no exit status on the first line of $$expect"; exit 1; }; \
	  case $$name in \
	    census_*) output=$$(python3 scripts/check_spares.py census --def $$case.def --lef $(SPARE_CASE_LEFS)) ;; \
	    clocks_*) output=$$(python3 scripts/check_spares.py clocks --netlist $$case.v --lef $(SPARE_CASE_LEFS)) ;; \
	    *) echo "$$name: neither a census nor a clocks case"; exit 1 ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -ne $$want ]; then echo "$$output"; echo "$$name: exit $$status, not $$want"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" <<< "$$output" || { echo "$$output"; echo "$$name: missing '$$line'"; exit 1; }; \
	  done < <(tail -n +2 $$expect); \
	  echo "$$name: exit $$status as expected, $$(grep -c '^FAIL' <<< "$$output") failures"; \
	done

.PHONY: check-spares check-spare-clocks check-spares-bad
