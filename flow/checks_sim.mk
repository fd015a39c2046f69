# Scan flush and four-state reset check

BUILD_DIR ?= build/kdet
PYTHON ?= python3
NETLIST ?= $(FINAL).v
SCAN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_SIMULATORS ?= verilator,icarus
SIM_DIR ?= $(BUILD_DIR)/sim

.PHONY: scan-flush scan-flush-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest
.PHONY: reset-paths reset-paths-selftest bench-four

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

# No asynchronous reset in the fan-in of the register file's acknowledge and
# read-data gate, on the RTL of design.json
RESET_PATHS = $(YOSYS) -q -w "Replacing memory" -c scripts/reset_paths.tcl

reset-paths:
	RESET_PATHS_WORK=$(SIM_DIR)/reset_paths $(RESET_PATHS)

# The check must fail on an RTL copy, outside the checkout, in which rst_n
# clears the register file's access state again.
reset-paths-selftest:
	@damaged=$$(mktemp -d); trap 'rm -rf $$damaged' EXIT; \
	for file in $(RTL_FILES); do \
		mkdir -p $$damaged/$$(dirname $$file) && cp $$file $$damaged/$$file || exit 1; \
	done; \
	sed -i -e '/always @(posedge clk) begin/{N;s/clk) begin\n\( *\)if (!running)/clk or negedge rst_n) begin\n\1if (!rst_n)/}' \
		$$damaged/rtl/kdet_regfile.v; \
	if cmp -s rtl/kdet_regfile.v $$damaged/rtl/kdet_regfile.v; then \
		echo "reset-paths-selftest FAIL: the damage did not apply"; exit 1; \
	fi; \
	diff rtl/kdet_regfile.v $$damaged/rtl/kdet_regfile.v; \
	RESET_PATHS_RTL=$$damaged RESET_PATHS_WORK=$$damaged/work $(RESET_PATHS) > $$damaged/check.log 2>&1; \
	status=$$?; cat $$damaged/check.log; \
	if [ $$status -eq 0 ]; then \
		echo "reset-paths-selftest FAIL: the check passed on the damaged copy"; exit 1; \
	fi; \
	grep -q "^RESET PATHS FAIL: acknowledge flop reaches an asynchronous flop (.*u_regfile.settled" $$damaged/check.log && \
	grep -q "read-data gate reaches an asynchronous flop (.*u_regfile.accessing" $$damaged/check.log || { \
		echo "reset-paths-selftest FAIL: the check failed for another reason"; exit 1; }; \
	echo "reset-paths-selftest PASS"

# The 4-lane cases, on the design built with MUL_LANES = 4. The sign-off
# bench builds the delivered 2 lanes, and its mutants read the RTL with the
# parameters resolved, so a bench that sets MUL_LANES runs here instead.
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FOUR_TESTS ?= sustained_four,queue_comb_four
BENCH_FOUR := $(SIM_DIR)/bench_four

bench-four:
	rm -rf $(BENCH_FOUR) && mkdir -p $(BENCH_FOUR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DBENCH_MUL_LANES=4 --top-module kdet_tb -o bench --Mdir $(BENCH_FOUR)/obj -j 4 \
		$(addprefix $(SRAM_MODELS)/,$(addsuffix .v,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))'))) \
		$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/sim_clock_gates.v \
		$(RTL_FILES) tb/kdet_tb.sv > $(BENCH_FOUR)/build.log 2>&1 || { tail -20 $(BENCH_FOUR)/build.log; exit 1; }
	$(BENCH_FOUR)/obj/bench +test=$(BENCH_FOUR_TESTS) +period_ns=8.333 > $(BENCH_FOUR)/run.log 2>&1; \
		status=$$?; tail -5 $(BENCH_FOUR)/run.log; \
		[ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_FOUR)/run.log && \
		! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BENCH_FOUR)/run.log || { echo "bench-four FAIL"; exit 1; }; \
		echo "bench-four PASS"
