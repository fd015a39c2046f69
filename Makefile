# KDET knot detector
.DEFAULT_GOAL := all

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CASES := workload merges shift limits core_reset closing overloads random_a random_b backpressure

.PHONY: all ci model-check function early
all: place

# Reference model: its own tests and the committed cases against a fresh run
model-check:
	$(PYTHON) -m unittest tests/test_model.py
	for name in $(CASES); do $(PYTHON) model/kdet_model.py $$name || exit 1; done

# Sign-off on the sources: lock, design, bench and mutants
function:
	$(SIGNOFF) run signoff/kdet.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

# Sign-off's constraint and tap checks on the placed database
early: $(BUILD_DIR)/5_place.odb
	$(SIGNOFF) run signoff/kdet.toml --early $(BUILD_DIR)/5_place.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

# The test command of the README
ci: model-check function ci-flow early
