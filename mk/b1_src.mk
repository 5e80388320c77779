# B1 SOURCES
# B1 keeps the RTL, model and bench of B0 as committed and applies the patches
# of eco/b1 to a copy in build/b1/src, which its design description names. The
# copy is remade when the content of a source or a patch changes.
B1_SRC := build/b1/src
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
B1_SIGNOFF_CONFIG := signoff/$(TOP)_b1.toml
B1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/b1/design.json"))["files"]))')

$(B1_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(B1_SOURCES) $(B1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is patched beside its place and moved in whole, so a patch that does
# not apply leaves no half-patched copy. No fuzz is allowed.
$(B1_SRC)/.done: $(B1_SRC).sha256
	@rm -rf $(B1_SRC) $(B1_SRC).part
	@mkdir -p $(B1_SRC).part
	@cp --parents $(B1_SOURCES) $(B1_SRC).part/
	@for patch in $(B1_PATCHES); do \
	  patch -s -p1 -F 0 --no-backup-if-mismatch -d $(B1_SRC).part -i $(CURDIR)/$$patch \
	    || { echo "b1-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $(B1_SRC).part/.done
	@mv $(B1_SRC).part $(B1_SRC)
	@echo "b1-src: $(words $(B1_PATCHES)) patches applied in $(B1_SRC)"

b1-src: $(B1_SRC)/.done

b1-bench: $(B1_SRC)/.done
	signoff run $(B1_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 6 --out build/signoff_b1_bench

b1-mutants: $(B1_SRC)/.done
	signoff run $(B1_SIGNOFF_CONFIG) --only mutants -j 6 --out build/signoff_b1_mutants

# The four-state reset bench on the patched RTL, in a folder of its own
b1-sim-reset: $(B1_SRC)/.done
	$(MAKE) sim-reset RTL_FILES="$(B1_RTL_FILES)" RESET_SIM_DIR=build/b1/reset_sim

FORCE:

.PHONY: b1-src b1-bench b1-mutants b1-sim-reset FORCE
