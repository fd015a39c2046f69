# Floorplan pictures of kdet: cells by unit, global routing usage, worst setup paths

PICTURES ?= build/pictures
PICTURES_FROM ?= $(BUILD_DIR)
PICTURES_NAME ?= kdet
PICTURES_DEF ?= $(PICTURES_FROM)/$(FINAL_STAGE).def
PICTURES_GROUTE ?= $(PICTURES_FROM)/7_groute.odb
PICTURES_ODB ?= $(PICTURES_FROM)/$(FINAL_STAGE).odb
PICTURES_SPEF ?= $(PICTURES_FROM)/$(FINAL_STAGE).spef
PICTURES_SDC ?= $(FLOW_SDC)
PICTURES_CLOCK_TREE ?= 1
PICTURES_PATH_COUNT ?= 20
PICTURES_TILE ?= 2
PICTURES_LAYERS ?=
PICTURES_WIDTH ?= 1600
PICTURES_THREADS ?= 4
PICTURES_PLACE_DEF ?= build/kdet/5_place.def
PICTURES_PLACE_ODB ?= $(PICTURES_PLACE_DEF:.def=.odb)

PICTURE_BASE := $(PICTURES)/$(PICTURES_NAME)
PICTURE_LOGS := $(PICTURES)/logs
CONGESTION_BASE := $(PICTURE_BASE)-congestion$(if $(PICTURES_LAYERS),-$(shell echo $(PICTURES_LAYERS) | tr 'A-Z ' 'a-z-'))
PICTURE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PICTURE_WIDTH=$(PICTURES_WIDTH)
UNITS_TITLE = kdet $(PICTURES_NAME): cells by unit ($(PICTURES_DEF))
CONGESTION_TITLE = kdet $(PICTURES_NAME): global routing usage by gcell$(if $(PICTURES_LAYERS), on $(PICTURES_LAYERS)) ($(PICTURES_GROUTE))
PATHS_TITLE = kdet $(PICTURES_NAME): worst setup endpoints at slow ($(PICTURES_ODB) with $(or $(PICTURES_SPEF),placement estimates)$(if $(filter 0,$(PICTURES_CLOCK_TREE)), and ideal clocks))

# Fails on a missing or empty input, before a tool is started
picture_inputs = @for file in $(1); do test -s "$$file" || { echo "picture input missing: $$file"; exit 1; }; done

# Runs a tool with its output in a log of its own, and shows the end of the log on failure
picture_run = $(1) > $(PICTURE_LOGS)/$(2).log 2>&1 || { tail -15 $(PICTURE_LOGS)/$(2).log; exit 1; }

.PHONY: pictures pictures-place picture-units picture-congestion picture-paths pictures-runs pictures-selftest

# Routed set
pictures: picture-units picture-congestion picture-paths

# The placed database is timed with ideal clocks and placement estimates,
# and it has no global routing to map.
pictures-place:
	$(call picture_inputs,$(PICTURES_PLACE_DEF) $(PICTURES_PLACE_ODB))
	$(MAKE) --no-print-directory picture-units picture-paths PICTURES_NAME=place \
		PICTURES_DEF=$(PICTURES_PLACE_DEF) PICTURES_ODB=$(PICTURES_PLACE_ODB) PICTURES_SPEF= PICTURES_CLOCK_TREE=0

picture-units:
	$(call picture_inputs,$(PICTURES_DEF))
	@mkdir -p $(PICTURE_LOGS)
	rm -f $(PICTURE_BASE)-units.png
	$(call picture_run,$(PICTURE_ENV) PICTURE_DEF=$(PICTURES_DEF) PICTURE_OUT=$(PICTURE_BASE)-units.png \
		PICTURE_TITLE="$(UNITS_TITLE)" \
		$(KLAYOUT) -zz -r $(FLOW_DIR)/picture_units.py,$(PICTURES_NAME)-units)
	@tail -1 $(PICTURE_LOGS)/$(PICTURES_NAME)-units.log

# Usage over capacity from the gcell grid that the global router stored in
# the database, over every routing layer or over PICTURES_LAYERS.
picture-congestion:
	$(call picture_inputs,$(PICTURES_GROUTE))
	@mkdir -p $(PICTURE_LOGS)
	rm -f $(CONGESTION_BASE).png $(CONGESTION_BASE).txt $(CONGESTION_BASE).txt.partial
	$(call picture_run,CONGESTION_ODB=$(PICTURES_GROUTE) CONGESTION_OUT=$(CONGESTION_BASE).txt \
		CONGESTION_TILE=$(PICTURES_TILE) CONGESTION_LAYERS="$(PICTURES_LAYERS)" \
		$(OPENROAD) -no_splash -exit $(FLOW_DIR)/congestion_map.tcl,$(notdir $(CONGESTION_BASE))-map)
	@tail -1 $(PICTURE_LOGS)/$(notdir $(CONGESTION_BASE))-map.log
	$(call picture_run,$(PICTURE_ENV) PICTURE_CONGESTION=$(CONGESTION_BASE).txt PICTURE_OUT=$(CONGESTION_BASE).png \
		PICTURE_TITLE="$(CONGESTION_TITLE)" \
		$(KLAYOUT) -zz -r $(FLOW_DIR)/picture_units.py,$(notdir $(CONGESTION_BASE)))
	@tail -1 $(PICTURE_LOGS)/$(notdir $(CONGESTION_BASE)).log

# Worst setup endpoints at the slow corner, drawn over faint unit colours
picture-paths:
	$(call picture_inputs,$(PICTURES_DEF) $(PICTURES_ODB) $(PICTURES_SPEF) $(PICTURES_SDC))
	@mkdir -p $(PICTURE_LOGS)
	rm -f $(PICTURE_BASE)-paths.png $(PICTURE_BASE)-paths.txt $(PICTURE_BASE)-paths.points
	$(call picture_run,BUILD_DIR=$(PICTURES) THREADS=$(PICTURES_THREADS) FLOW_SDC=$(PICTURES_SDC) \
		PATHS_ODB=$(PICTURES_ODB) PATHS_SPEF=$(PICTURES_SPEF) PATHS_CLOCK_TREE=$(PICTURES_CLOCK_TREE) \
		PATHS_COUNT=$(PICTURES_PATH_COUNT) PATHS_LIST=$(PICTURE_BASE)-paths.txt PATHS_POINTS=$(PICTURE_BASE)-paths.points \
		$(OPENROAD) -no_splash -exit $(FLOW_DIR)/worst_paths.tcl,$(PICTURES_NAME)-paths-timing)
	@tail -1 $(PICTURE_LOGS)/$(PICTURES_NAME)-paths-timing.log
	$(call picture_run,$(PICTURE_ENV) PICTURE_DEF=$(PICTURES_DEF) PICTURE_PATHS=$(PICTURE_BASE)-paths.points \
		PICTURE_OUT=$(PICTURE_BASE)-paths.png \
		PICTURE_TITLE="$(PATHS_TITLE)" \
		$(KLAYOUT) -zz -r $(FLOW_DIR)/picture_units.py,$(PICTURES_NAME)-paths)
	@tail -1 $(PICTURE_LOGS)/$(PICTURES_NAME)-paths.log

# Copies for the run records
pictures-runs:
	$(call picture_inputs,$(PICTURE_BASE)-units.png $(PICTURE_BASE)-congestion.png $(PICTURE_BASE)-paths.png)
	for kind in units congestion paths; do cp $(PICTURE_BASE)-$$kind.png runs/$(PICTURES_NAME)-$$kind.png; done

# Damaged inputs, each of which must fail for its own reason
PICTURE_DAMAGED := $(PICTURES)/selftest
picture_expect_failure = \
	if $(MAKE) --no-print-directory $(1) PICTURES=$(PICTURE_DAMAGED) PICTURES_NAME=damaged > $(PICTURE_DAMAGED)/$(2).log 2>&1; then \
		echo "PICTURES SELFTEST FAIL: $(2) passed"; exit 1; \
	elif ! grep -q "$(3)" $(PICTURE_DAMAGED)/$(2).log; then \
		echo "PICTURES SELFTEST FAIL: $(2) failed without \"$(3)\""; tail -5 $(PICTURE_DAMAGED)/$(2).log; exit 1; \
	else \
		echo "$(2): failed as expected ($(3))"; \
	fi

pictures-selftest:
	$(call picture_inputs,$(PICTURES_DEF) $(PICTURES_GROUTE) $(PICTURES_ODB))
	rm -rf $(PICTURE_DAMAGED) && mkdir -p $(PICTURE_DAMAGED)/logs
	@$(call picture_expect_failure,picture-units PICTURES_DEF=$(PICTURE_DAMAGED)/absent.def,missing_def,picture input missing)
	sed '/^COMPONENTS/,/^END COMPONENTS/d' $(PICTURES_DEF) > $(PICTURE_DAMAGED)/no_cells.def
	@$(call picture_expect_failure,picture-units PICTURES_DEF=$(PICTURE_DAMAGED)/no_cells.def,no_cells,no placed standard cells)
	rm -f $(PICTURE_DAMAGED)/no_cells.def
	printf '%s\n' 'read_db $(PICTURES_GROUTE)' 'set grid [[ord::get_db_block] getGCellGrid]' \
		'foreach layer [[[ord::get_db] getTech] getLayers] {' \
		'  for {set x 0} {$$x < [llength [$$grid getGridX]]} {incr x} {' \
		'    for {set y 0} {$$y < [llength [$$grid getGridY]]} {incr y} { $$grid setUsage $$layer $$x $$y 0 } } }' \
		'write_db $(PICTURE_DAMAGED)/no_usage.odb' > $(PICTURE_DAMAGED)/no_usage.tcl
	$(OPENROAD) -no_splash -exit $(PICTURE_DAMAGED)/no_usage.tcl > $(PICTURE_DAMAGED)/no_usage_write.log 2>&1
	@$(call picture_expect_failure,picture-congestion PICTURES_GROUTE=$(PICTURE_DAMAGED)/no_usage.odb,no_usage,shows no usage)
	rm -f $(PICTURE_DAMAGED)/no_usage.odb
	echo "# no clocks" > $(PICTURE_DAMAGED)/no_clocks.sdc
	@$(call picture_expect_failure,picture-paths PICTURES_SDC=$(PICTURE_DAMAGED)/no_clocks.sdc PICTURES_SPEF=,no_clocks,no constrained setup path)
	printf 'path 1 -1.000 start end\npoint 10.0 10.0\n' > $(PICTURE_DAMAGED)/one_point.points
	@if $(PICTURE_ENV) PICTURE_PATHS=$(PICTURE_DAMAGED)/one_point.points PICTURE_OUT=$(PICTURE_DAMAGED)/one_point.png \
		$(KLAYOUT) -zz -r $(FLOW_DIR)/picture_units.py > $(PICTURE_DAMAGED)/one_point.log 2>&1; then \
		echo "PICTURES SELFTEST FAIL: one_point passed"; exit 1; \
	elif ! grep -q "no path with two or more points" $(PICTURE_DAMAGED)/one_point.log; then \
		echo "PICTURES SELFTEST FAIL: one_point failed for another reason"; tail -5 $(PICTURE_DAMAGED)/one_point.log; exit 1; \
	else \
		echo "one_point: failed as expected (no path with two or more points)"; \
	fi
	@echo "pictures selftest: five damaged inputs failed as expected"
