# Scan chains, test-mode rules and the capture test of the routed kdet

TEST_ODB ?= $(FINAL).odb
TEST_NETLIST ?= $(FINAL).v
TEST_SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
TEST_DIR ?= build/handoff-test
CAPTURE_PATTERNS ?= 4

TEST_CHECKS := scan-chains scan-chains-selftest test-mode-check test-mode-check-selftest capture-test capture-test-selftest

.PHONY: test-handoff $(TEST_CHECKS)

# Every check runs, and the target fails if any of them failed
test-handoff:
	@status=0; \
	for check in $(TEST_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "test hand-off check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# Chain order, clocks and the storage off the chains, from the database
scan-chains:
	@mkdir -p $(TEST_DIR)
	SCAN_DB=$(TEST_ODB) SCAN_DIR=$(TEST_DIR) $(OPENROAD) -no_splash -exit scripts/scan_chains.tcl

# Chain 3 cut and one flop of chain 0 moved to reg_clk, in memory
scan-chains-selftest:
	SCAN_DB=$(TEST_ODB) SCAN_DIR=$(TEST_DIR) SCAN_SELFTEST=1 $(OPENROAD) -no_splash -exit scripts/scan_chains.tcl

# Clock gates open, resets and scan enables from their ports, clocks from clk and reg_clk
test-mode-check:
	@mkdir -p $(TEST_DIR)
	$(PYTHON) scripts/test_mode_check.py --netlist $(TEST_NETLIST) --work $(TEST_DIR)/test_mode \
		> $(TEST_DIR)/test_mode_check.txt 2>&1; \
	status=$$?; cat $(TEST_DIR)/test_mode_check.txt; exit $$status

# One fault for each rule in a copy of the netlist
test-mode-check-selftest:
	$(PYTHON) scripts/test_mode_check.py --selftest --netlist $(TEST_NETLIST) --work $(TEST_DIR)/test_mode_selftest

# Load through the chains, one capture edge, unload, against the synthesized netlist
capture-test:
	@mkdir -p $(TEST_DIR)
	$(PYTHON) scripts/capture_test.py --netlist $(TEST_NETLIST) --reference $(TEST_SYNTH_NETLIST) \
		--patterns $(CAPTURE_PATTERNS) --work $(TEST_DIR)/capture > $(TEST_DIR)/capture_test.txt 2>&1; \
	status=$$?; cat $(TEST_DIR)/capture_test.txt; exit $$status

# An inverter and a NAND gate in front of two flops complemented in a copy
capture-test-selftest:
	$(PYTHON) scripts/capture_test.py --selftest --netlist $(TEST_NETLIST) --reference $(TEST_SYNTH_NETLIST) \
		--patterns $(CAPTURE_PATTERNS) --work $(TEST_DIR)/capture_selftest
