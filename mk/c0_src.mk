# C0 SOURCES
# C0 carries B1's function: the committed RTL, model and bench with B1's patches, then
# any of C0's own in c0/, applied in that order to a copy in build/c0/src, which C0's
# design description names. The copy is remade when a source or a patch changes.
C0_DIR ?= build/c0
C0_SRC := build/c0/src
C0_PATCHES := $(sort $(wildcard eco/b1/*.patch)) $(sort $(wildcard c0/*.patch))
C0_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
C0_DESIGN := c0/design.json
C0_SIGNOFF_CONFIG := signoff/$(TOP)_c0.toml
C0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C0_DESIGN)"))["files"]))')

$(C0_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(C0_SOURCES) $(C0_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched beside its place and moved in whole, with no fuzz, as B1's copy is.
$(C0_SRC)/.done: $(C0_SRC).sha256
	@rm -rf $(C0_SRC) $(C0_SRC).part
	@mkdir -p $(C0_SRC).part
	@cp --parents $(C0_SOURCES) $(C0_SRC).part/
	@for patch in $(C0_PATCHES); do \
	  patch -s -p1 -F 0 --no-backup-if-mismatch -d $(C0_SRC).part -i $(CURDIR)/$$patch \
	    || { echo "c0-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $(C0_SRC).part/.done
	@mv $(C0_SRC).part $(C0_SRC)
	@echo "c0-src: $(words $(C0_PATCHES)) patches applied in $(C0_SRC)"

c0-src: $(C0_SRC)/.done

c0-bench: $(C0_SRC)/.done
	signoff run $(C0_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CHECK_JOBS) --out build/signoff_c0_bench

c0-mutants: $(C0_SRC)/.done
	signoff run $(C0_SIGNOFF_CONFIG) --only mutants -j $(CHECK_JOBS) --out build/signoff_c0_mutants

.PHONY: c0-src c0-bench c0-mutants
