# KDET knot detector
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/checks_sim.mk
include flow/views.mk
include flow/test_handoff.mk
include flow/view_check.mk
include flow/analysis.mk
include flow/pictures.mk
include flow/proofs.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
# make signoff records its figures; the release run adds --release
SIGNOFF_FLAGS ?= --record
CASES := workload merges shift limits core_reset closing overloads random_a random_b backpressure \
	sustained line_index overrun_close writeback_comb queue_comb_dots queue_comb_stripes lead_wrap square_limbs

.PHONY: all ci model-check function early signoff clock-tree clock-tree-selftest
all: place

# Reference model: its own tests and the committed cases against a fresh run
model-check:
	$(PYTHON) -m unittest tests/test_model.py
	for name in $(CASES); do $(PYTHON) model/kdet_model.py $$name || exit 1; done
	for name in sustained_four queue_comb_four; do $(PYTHON) model/kdet_model.py $$name --lanes 4 || exit 1; done

# Sign-off on the sources: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/kdet.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

# Sign-off's constraint and tap checks on the placed database
early: $(BUILD_DIR)/5_place.odb
	$(SIGNOFF) run signoff/kdet.toml --early $(BUILD_DIR)/5_place.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

# The test command of the README
ci: model-check function bench-four reset-paths reset-paths-selftest ci-flow early

# Insertion delay and skew of the routed tree, with the ECO's extraction
clock-tree: $(FINAL).odb
	CLOCK_DB=$(FINAL).odb CLOCK_SPEF=$(wildcard $(FINAL).spef) $(OPENROAD) -no_splash -exit scripts/clock_tree_report.tcl

clock-tree-selftest: $(BUILD_DIR)/6_cts.odb
	CLOCK_DB=$(BUILD_DIR)/6_cts.odb CLOCK_SELFTEST=1 $(OPENROAD) -no_splash -exit scripts/clock_tree_report.tcl

# Everything from the sources to GDS and the views, the sign-off command and
# the project's own checks. The own checks run in six groups side by side,
# each group in order (the view checks read the views that its first step
# writes). A failing step does not stop the later ones, and the target fails
# if any of them failed.
OWN_CHECK_GROUPS := views acceptance scan-flush xcheck test-handoff analysis
OWN_CHECKS_views := views view-check view-check-selftest
OWN_CHECKS_acceptance := acceptance acceptance-selftest clock-tree clock-tree-selftest
OWN_CHECKS_scan-flush := scan-flush scan-flush-selftest
OWN_CHECKS_xcheck := xcheck xcheck-selftest reset-paths reset-paths-selftest bench-four
OWN_CHECKS_test-handoff := scan-chains scan-chains-selftest test-mode-check test-mode-check-selftest \
	capture-test capture-test-selftest
OWN_CHECKS_analysis := metal5-usage metal5-usage-selftest padding-density padding-density-selftest \
	proof-mutant108 proof-mutant108-selftest

.PHONY: own-checks $(addprefix own-checks-,$(OWN_CHECK_GROUPS))
own-checks:
	$(MAKE) -k -j $(words $(OWN_CHECK_GROUPS)) --output-sync=target $(addprefix own-checks-,$(OWN_CHECK_GROUPS))

$(addprefix own-checks-,$(OWN_CHECK_GROUPS)): own-checks-%:
	@status=0; \
	for check in $(OWN_CHECKS_$*); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
		echo "own check $$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

signoff: final
	@status=0; start=$$(date +%s); \
	$(SIGNOFF) run signoff/kdet.toml $(SIGNOFF_FLAGS) --out build/signoff/kdet -j $(SIGNOFF_JOBS) || status=1; \
	echo "signoff run: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) own-checks || status=1; \
	exit $$status
