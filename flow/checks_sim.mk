# Scan flush and four-state reset check

BUILD_DIR ?= build/kdet
PYTHON ?= python3
NETLIST ?= $(FINAL).v
SCAN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_SIMULATORS ?= verilator,icarus
SIM_DIR ?= $(BUILD_DIR)/sim

.PHONY: scan-flush scan-flush-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest

# Every chain of NETLIST flushed in shift mode, two-state and four-state
scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(NETLIST) --report $(SCAN_REPORT) \
		--simulators $(SCAN_SIMULATORS) --work $(SIM_DIR)/scan_flush

# The flush must fail on a copy of NETLIST with chain 2 cut and two scan
# inputs of chain 5 swapped, and on no other chain.
scan-flush-selftest:
	$(PYTHON) scripts/scan_flush.py --selftest --netlist $(NETLIST) --report $(SCAN_REPORT) \
		--simulators $(SCAN_SIMULATORS) --work $(SIM_DIR)/scan_flush_selftest

# Outputs known in and after reset, on the RTL and on NETLIST
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --work $(SIM_DIR)/xcheck_rtl

xcheck-netlist:
	$(PYTHON) scripts/xcheck.py --netlist $(NETLIST) --work $(SIM_DIR)/xcheck_netlist

# The check must fail on an RTL copy without the reset of map_valid
xcheck-selftest:
	$(PYTHON) scripts/xcheck.py --selftest --work $(SIM_DIR)/xcheck_selftest
