# Hand-off views and the acceptance report of kdet

ODB ?= $(FINAL).odb
GDS ?= $(ODB:.odb=.gds)
VIEWS ?= $(BUILD_DIR)/views
VIEW_THREADS ?= 4
VIEW_ENV = THREADS=$(VIEW_THREADS) VIEW_ODB=$(ODB)
VIEW_CORNERS := slow fast

.PHONY: views acceptance acceptance-selftest abstract-check-selftest

# The GDS comes last, so that a dry run on a placed database still writes
# the views that it can.
views: $(VIEWS)/kdet.lef $(VIEWS)/kdet.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kdet_$(corner).spef $(VIEWS)/kdet_$(corner).lib) \
	$(VIEWS)/kdet_func.sdc $(VIEWS)/kdet_shift.sdc $(VIEWS)/kdet.gds

$(VIEWS)/kdet.gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract, held to the reserved tracks before it replaces the last one
$(VIEWS)/kdet.lef: $(ODB) $(FLOW_DIR)/views/abstract.tcl $(FLOW_DIR)/views/wire_shapes.tcl scripts/views_check_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run,$(VIEW_ENV) VIEW_OUT=$@.new $(OPENROAD) -no_splash -exit $(FLOW_DIR)/views/abstract.tcl,views_abstract)
	$(call run,$(VIEW_ENV) ABSTRACT_LEF=$@.new $(OPENROAD) -no_splash -exit scripts/views_check_abstract.tcl,views_abstract_check)
	mv $@.new $@

$(VIEWS)/kdet.v: $(ODB) $(FLOW_DIR)/views/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run,$(VIEW_ENV) VIEW_OUT=$@ $(OPENROAD) -no_splash -exit $(FLOW_DIR)/views/netlist.tcl,views_netlist)

# One session for each corner
$(VIEWS)/kdet_%.spef: $(ODB) $(FLOW_DIR)/views/parasitics.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run,$(VIEW_ENV) VIEW_CORNER=$* VIEW_OUT=$@ $(OPENROAD) -no_splash -exit $(FLOW_DIR)/views/parasitics.tcl,views_spef_$*)

$(VIEWS)/kdet_%.lib: $(VIEWS)/kdet_%.spef $(FLOW_DIR)/views/timing_model.tcl constraints/kdet_func.sdc
	@mkdir -p $(@D) $(LOGS)
	$(call run,$(VIEW_ENV) VIEW_CORNER=$* VIEW_SPEF=$< VIEW_OUT=$@ $(OPENROAD) -no_splash -exit $(FLOW_DIR)/views/timing_model.tcl,views_lib_$*)

# The committed mode constraints. They source the installed sdc.tcl of
# signoff for the port budgets, which follow the clock tree at each corner.
$(VIEWS)/kdet_func.sdc $(VIEWS)/kdet_shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

acceptance: $(ODB)
	@mkdir -p $(BUILD_DIR)/reports
	THREADS=$(VIEW_THREADS) ACCEPT_ODB=$(ODB) $(OPENROAD) -no_splash -exit scripts/acceptance.tcl > $(BUILD_DIR)/reports/acceptance.txt 2>&1; \
	status=$$?; cat $(BUILD_DIR)/reports/acceptance.txt; exit $$status

acceptance-selftest: $(ODB)
	THREADS=$(VIEW_THREADS) ACCEPT_ODB=$(ODB) $(OPENROAD) -no_splash -exit scripts/acceptance_selftest.tcl

abstract-check-selftest: $(VIEWS)/kdet.lef
	$(VIEW_ENV) ABSTRACT_LEF=$< $(OPENROAD) -no_splash -exit scripts/views_check_abstract_selftest.tcl

# The kit's density rules on the GDS (KLayout deck of the kit, density
# tables only), which sign-off leaves out above 10,000 cells. The deck ends
# with an error while any layer is outside its window; the block has no
# metal fill, so this target reports and is not part of make signoff.
KIT_DRC ?= $(dir $(SRAM_DIR:/=))../libs.tech/klayout/tech/drc/run_drc.py
.PHONY: kit-density
kit-density: $(GDS)
	rm -rf $(BUILD_DIR)/reports/kit-density
	$(PYTHON) $(KIT_DRC) --path=$< --topcell=$(DESIGN_TOP) --density_only --density_thr=$(VIEW_THREADS) --run_dir=$(BUILD_DIR)/reports/kit-density
