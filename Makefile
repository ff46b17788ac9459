# =============================================================================
# Makefile  Kintamani-TTC build, test and hand-off targets
# =============================================================================

LEVELS    := ttc_bank ttc_root ttc
BUILD     := build
SIGNOFF   := signoff

.PHONY: all test lock bench model signoff handoff clean

all: test

# -----------------------------------------------------------------------------
# Tool-specific rules (synthesis, layout, simulation, equivalence)
# -----------------------------------------------------------------------------
-include tools/flow.mk

# -----------------------------------------------------------------------------
# Function and constraint checks run on every landing
# -----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

test:
	bash scripts/ci_checks.sh

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
