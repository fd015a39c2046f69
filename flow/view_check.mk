# Chip-level check of the hand-off views and the integration tables

VIEW_CHECK_VIEWS ?= $(VIEWS)
VIEW_CHECK_DIR ?= build/view-check
VIEW_CHECK_CORNERS ?= slow fast
VIEW_CHECK_ENV = FLOW_DIR=$(FLOW_DIR) VIEW_CHECK_VIEWS=$(VIEW_CHECK_VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK_DIR) VIEW_CHECK_INTERFACE=doc/interface.rst

.PHONY: view-check view-check-selftest integration-tables

# One session for each corner. Both run, and the target fails if either fails.
view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for corner in $(VIEW_CHECK_CORNERS); do \
		$(VIEW_CHECK_ENV) VIEW_CHECK_CORNER=$$corner $(OPENROAD) -no_splash -exit scripts/view_check.tcl || status=1; \
	done; \
	exit $$status

view-check-selftest:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(VIEW_CHECK_ENV) $(OPENROAD) -no_splash -exit scripts/view_check_selftest.tcl

# Generated tables of doc/integration.rst. The check runs first, and a failing
# check still gives its tables, with its verdict written under the slack table.
integration-tables:
	-@$(MAKE) --no-print-directory view-check
	$(PYTHON) scripts/integration_tables.py --views $(VIEW_CHECK_VIEWS) --reports $(VIEW_CHECK_DIR) --corners $(VIEW_CHECK_CORNERS) --power signoff/kdet_power.toml --document doc/integration.rst
