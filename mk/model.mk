# PROTOCOL MODELS
MODEL_NAMES := messages pipeline
MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that passes the time limit fails: such a model must be cut down.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  if ! grep -q "No error found" $$log; then \
	    grep -v "states explored" $$log | tail -n 60; \
	    echo "$$name: FAILED (log in $$log)"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	done

# Each patch breaks one rule and must give a counterexample. The patched
# copy is written through standard output because build/ is a link.
model-breaks:
	@mkdir -p $(MODEL_BUILD)/breaks
	@for patch in tests/cases/model/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  base=$(MODEL_BUILD)/breaks/$$name; \
	  patch -s -o - model/murphi/$${name%%-*}.m $$patch > $$base.m || exit 1; \
	  $(MODEL_RUMUR) --quiet --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  if ! grep -q "error(s) found" $$base.log; then \
	    echo "$$name: NOT CAUGHT (log in $$base.log)"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 -E 'failed' $$base.log | sed 's/^[[:space:]]*//'), $$(grep -c '^Rule' $$base.log) steps"; \
	done

# Each variant changes a timing or an implementation that the rules allow,
# and must still pass.
model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@for patch in tests/cases/model-variants/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  base=$(MODEL_BUILD)/variants/$$name; \
	  patch -s -o - model/murphi/$${name%%-*}.m $$patch > $$base.m || exit 1; \
	  $(MODEL_RUMUR) --quiet --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  if ! grep -q "No error found" $$base.log; then \
	    echo "$$name: FAILED (log in $$base.log)"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $$base.log | sed 's/^[[:space:]]*//')"; \
	done

# EPOCH ORDER PROOF
FORMAL_BUILD := build/formal

formal:
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_BUILD)/fill_epoch fill_epoch.sby

# Each patch breaks the RTL copy and the proof must find a counterexample.
formal-breaks:
	@mkdir -p $(FORMAL_BUILD)/breaks
	@for patch in tests/cases/formal/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  dir=$(FORMAL_BUILD)/breaks/$$name; \
	  source=$$(sed -n 's|^+++ b/||p' $$patch); \
	  rm -rf $$dir && mkdir -p $$dir; \
	  cp tests/formal/* $$dir/; \
	  patch -s -o - $$source $$patch > $$dir/$$(basename $$source) || exit 1; \
	  sed -i "s|^\.\./\.\./$$source$$|$$(basename $$source)|; s|^\.\./\.\./rtl/|$(CURDIR)/rtl/|" $$dir/fill_epoch.sby; \
	  (cd $$dir && sby -f --prefix run fill_epoch.sby prove) > $$dir/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    echo "$$name: NOT CAUGHT (status $$status, log in $$dir/run.log)"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 'failed assertion' $$dir/run.log | sed 's/.*summary: *//')"; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c
.PHONY: model model-breaks model-variants formal formal-breaks
