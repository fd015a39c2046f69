# Metal5 use across the macro field and padding density in the moments unit

ANALYSIS_DIR ?= build/analysis
ANALYSIS_ODB ?= $(FINAL).odb
ANALYSIS_GROUTE_ODB ?= $(BUILD_DIR)/7_groute.odb
ANALYSIS_SPEF ?= $(ANALYSIS_ODB:.odb=.spef)
ANALYSIS_THREADS ?= 4
ANALYSIS_ENV = BUILD_DIR=$(ANALYSIS_DIR) THREADS=$(ANALYSIS_THREADS)

.PHONY: metal5-usage metal5-usage-selftest padding-density padding-density-selftest

metal5-usage:
	@mkdir -p $(ANALYSIS_DIR)
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_ODB) METAL5_REPORT=$(ANALYSIS_DIR)/metal5_usage.txt \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl

# A copy with a signal wire on a reserved track must fail, and so must a
# missing database. A copy with the trunk rule taken from one trunk net
# must fail with one trunk net without the rule more than the database.
metal5-usage-selftest:
	@mkdir -p $(ANALYSIS_DIR)
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_ODB) METAL5_DAMAGE_COPY=$(ANALYSIS_DIR)/metal5_damaged.odb \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl
	@status=0; \
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_DIR)/metal5_damaged.odb METAL5_REPORT=$(ANALYSIS_DIR)/metal5_damaged.txt \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl > $(ANALYSIS_DIR)/metal5_damaged.log 2>&1 || status=$$?; \
	rm -f $(ANALYSIS_DIR)/metal5_damaged.odb; \
	grep -E "^(non-reserved shapes|  signal selftest_|metal5 usage:)" $(ANALYSIS_DIR)/metal5_damaged.log; \
	if [ $$status -eq 0 ] || ! grep -q "^non-reserved shapes on reserved Metal5 tracks: 1$$" $(ANALYSIS_DIR)/metal5_damaged.log \
		|| ! grep -q "^  signal selftest_reserved_crossing " $(ANALYSIS_DIR)/metal5_damaged.log; then \
		echo "metal5 selftest: FAIL, the damaged copy was not caught (exit $$status)"; exit 1; fi; \
	echo "metal5 selftest: damaged copy fails with exit $$status as expected"
	@status=0; \
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_DIR)/no_such.odb METAL5_REPORT=$(ANALYSIS_DIR)/metal5_missing.txt \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl > $(ANALYSIS_DIR)/metal5_missing.log 2>&1 || status=$$?; \
	cat $(ANALYSIS_DIR)/metal5_missing.log | grep -E "MISSING|FAIL"; \
	if [ $$status -eq 0 ]; then echo "metal5 selftest: FAIL, a missing database passed"; exit 1; fi; \
	echo "metal5 selftest: missing database fails with exit $$status as expected"
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_ODB) METAL5_DAMAGE=rule METAL5_DAMAGE_COPY=$(ANALYSIS_DIR)/metal5_no_rule.odb \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl
	@status=0; \
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_ODB) METAL5_REPORT=$(ANALYSIS_DIR)/metal5_baseline.txt \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl > $(ANALYSIS_DIR)/metal5_baseline.log 2>&1 || true; \
	$(ANALYSIS_ENV) METAL5_ODB=$(ANALYSIS_DIR)/metal5_no_rule.odb METAL5_REPORT=$(ANALYSIS_DIR)/metal5_no_rule.txt \
		$(OPENROAD) -no_splash -exit scripts/metal5_usage.tcl > $(ANALYSIS_DIR)/metal5_no_rule.log 2>&1 || status=$$?; \
	rm -f $(ANALYSIS_DIR)/metal5_no_rule.odb; \
	pattern='s/^trunk nets without the double-spacing rule: //p'; \
	base=$$(sed -n "$$pattern" $(ANALYSIS_DIR)/metal5_baseline.log); \
	count=$$(sed -n "$$pattern" $(ANALYSIS_DIR)/metal5_no_rule.log); \
	grep -E "^(trunk nets without|metal5 usage:)" $(ANALYSIS_DIR)/metal5_no_rule.log; \
	if [ $$status -eq 0 ] || [ -z "$$base" ] || [ "$$count" != "$$((base + 1))" ]; then \
		echo "metal5 selftest: FAIL, the copy without the rule on one trunk net gave '$$count' against '$$base' (exit $$status)"; exit 1; fi; \
	echo "metal5 selftest: copy without the rule on one trunk net fails with exit $$status, $$count trunk nets without it against $$base"

padding-density:
	@mkdir -p $(ANALYSIS_DIR)
	$(ANALYSIS_ENV) FLOW_SDC=$(FLOW_SDC) DENSITY_ODB=$(ANALYSIS_ODB) DENSITY_GROUTE_ODB=$(ANALYSIS_GROUTE_ODB) \
		DENSITY_SPEF=$(ANALYSIS_SPEF) DENSITY_REPORT=$(ANALYSIS_DIR)/padding_density.txt \
		$(OPENROAD) -no_splash -exit scripts/padding_density.tcl

# A copy without the moments unit must fail, and so must a missing
# global-routing database.
padding-density-selftest:
	@mkdir -p $(ANALYSIS_DIR)
	$(ANALYSIS_ENV) FLOW_SDC=$(FLOW_SDC) DENSITY_ODB=$(ANALYSIS_ODB) DENSITY_GROUTE_ODB=$(ANALYSIS_GROUTE_ODB) \
		DENSITY_SPEF=$(ANALYSIS_SPEF) DENSITY_DAMAGE_COPY=$(ANALYSIS_DIR)/density_damaged.odb \
		$(OPENROAD) -no_splash -exit scripts/padding_density.tcl
	@status=0; \
	$(ANALYSIS_ENV) FLOW_SDC=$(FLOW_SDC) DENSITY_ODB=$(ANALYSIS_DIR)/density_damaged.odb DENSITY_GROUTE_ODB=$(ANALYSIS_GROUTE_ODB) \
		DENSITY_SPEF=$(ANALYSIS_SPEF) DENSITY_REPORT=$(ANALYSIS_DIR)/density_damaged.txt \
		$(OPENROAD) -no_splash -exit scripts/padding_density.tcl > $(ANALYSIS_DIR)/density_damaged.log 2>&1 || status=$$?; \
	rm -f $(ANALYSIS_DIR)/density_damaged.odb; \
	grep -E "MISSING|padding density:" $(ANALYSIS_DIR)/density_damaged.log; \
	if [ $$status -eq 0 ] || ! grep -q "^MISSING: cells of u_moments$$" $(ANALYSIS_DIR)/density_damaged.log; then \
		echo "density selftest: FAIL, the copy without the moments unit passed (exit $$status)"; exit 1; fi; \
	echo "density selftest: copy without the moments unit fails with exit $$status as expected"
	@status=0; \
	$(ANALYSIS_ENV) FLOW_SDC=$(FLOW_SDC) DENSITY_ODB=$(ANALYSIS_ODB) DENSITY_GROUTE_ODB=$(ANALYSIS_DIR)/no_such.odb \
		DENSITY_SPEF=$(ANALYSIS_SPEF) DENSITY_REPORT=$(ANALYSIS_DIR)/density_missing.txt \
		$(OPENROAD) -no_splash -exit scripts/padding_density.tcl > $(ANALYSIS_DIR)/density_missing.log 2>&1 || status=$$?; \
	grep -E "MISSING|padding density:" $(ANALYSIS_DIR)/density_missing.log; \
	if [ $$status -eq 0 ]; then echo "density selftest: FAIL, a missing database passed"; exit 1; fi; \
	echo "density selftest: missing global-routing database fails with exit $$status as expected"
