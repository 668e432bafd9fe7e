BUILD := build
FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
STAMP := python3 flow/stamp.py

include flow/kit.mk
TILE_LEF := $(BUILD)/vbp_tile/views/vbp_tile.lef
TILE_LIBS := $(foreach corner,SS TT FF,$(BUILD)/vbp_tile/views/vbp_tile_$(corner).lib)
include flow/vbp_tile.mk
include flow/vbp_top.mk
include scripts/checks.mk
$(shell mkdir -p $(BUILD)/vbp_tile/logs $(BUILD)/vbp_top/logs)

.PHONY: all tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place ci-flow FORCE
.PHONY: ci ci-function ci-model ci-checks model cases pictures
PYTHON_EXE ?= /opt/eda/bin/python3
.SECONDARY:
.DELETE_ON_ERROR:

all: top-place

tile-synth: $(BUILD)/vbp_tile/synth.v
tile-floorplan: $(BUILD)/vbp_tile/2_floorplan.odb
tile-place: $(BUILD)/vbp_tile/3_place.odb
tile-views: $(TILE_LEF) $(TILE_LIBS)
top-synth: $(BUILD)/vbp_top/synth.v
top-floorplan: $(BUILD)/vbp_top/2_floorplan.odb
top-place: $(BUILD)/vbp_top/3_place.odb

# settings that each stage hands to its tools
level_env = DESIGN=$(1) BUILD=$(BUILD)/$(1) FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) LEFS='$($(1)_LEFS)' SDC=$($(1)_SDC) SITE=$(SITE)
corner_env = LIBS='$(LVT_LIBS_$(2)) $(DRIVER_LIB_$(2)) $(call $(1)_MACRO_LIBS,$(2))'
synth_env = DESIGN=$(1) OUT=$(BUILD)/$(1)/1_synth.v REPORTS=$(BUILD)/$(1)/reports FLOW_HOME=$(FLOW_HOME) \
  RTL_FILES='$($(1)_RTL)' MACRO_LIBS='$($(1)_SYNTH_MACROS)' KEEP_MODULES='$($(1)_UNITS)' BLACKBOXES='$($(1)_BLACKBOXES)' \
  SYNTH_ARGS='$($(1)_SYNTH_ARGS)' SYNTH_LIBS='$(LVT_LIBS_SS)' SYNTH_DFF_LIB=$(SEQ_LIB_SS) DONT_USE='$(DONT_USE)' \
  PERIOD_PS=1176 ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 TIEHI='$(TIEHI)' TIELO='$(TIELO)' MIN_BUF='$(MIN_BUF)'
floorplan_env = DIE_AREA='$($(1)_DIE)' CORE_AREA='$($(1)_CORE)' GRID=$($(1)_GRID) SCAN_SKIP='$($(1)_SCAN_SKIP)' \
  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=25 MACRO_ROW_HALO=2 $($(1)_FLOORPLAN_ENV)
place_env = TEST_PORTS='scan_en test_mode' TIE_PORTS='$(TIE_PORTS)' PLACE_DENSITY=$($(1)_DENSITY) SIGNAL_LAYERS=$($(1)_LAYERS) \
  CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) DONT_USE='$(DONT_USE)'

# a tool's log is shown only when it fails
run = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# a stage runs again only when the content of its inputs or settings changed
$(BUILD)/%/1_synth.sum: FORCE
	$(file >$@.settings,$(call synth_env,$*))
	@$(STAMP) $@ $@.settings $($*_RTL) $($*_SYNTH_MACROS) flow/synth.tcl

$(BUILD)/%/2_floorplan.sum: $(BUILD)/%/1_synth.v FORCE
	$(file >$@.settings,$(call level_env,$*) $(call corner_env,$*,SS) $(call floorplan_env,$*))
	@$(STAMP) $@ $@.settings $< $($*_SDC) $($*_LEFS) $($*_VIEWS) flow/kit.tcl flow/floorplan.tcl flow/scan_swap.py \
	  flow/edge_pins.py $($*_FLOORPLAN) flow/power.tcl $($*_GRID)

$(BUILD)/%/3_place.sum: $(BUILD)/%/2_floorplan.odb FORCE
	$(file >$@.settings,$(call level_env,$*) $(call corner_env,$*,SS) $(call place_env,$*))
	@$(STAMP) $@ $@.settings $< $($*_SDC) $($*_VIEWS) flow/kit.tcl flow/place.tcl

$(BUILD)/vbp_tile/views.sum: $(BUILD)/vbp_tile/3_place.odb FORCE
	$(file >$@.settings,$(call level_env,vbp_tile))
	@$(STAMP) $@ $@.settings $< $(vbp_tile_SDC) flow/kit.tcl flow/views.tcl

$(BUILD)/vbp_top/2_floorplan.sum $(BUILD)/vbp_top/3_place.sum: $(TILE_LEF) $(TILE_LIBS)

# synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum $(LVT_LIBS_SS)
	@echo "$*: synthesis"
	@$(call run,$(call synth_env,$*) yosys -q -c flow/synth.tcl,$(@D)/logs/1_synth.log)

$(BUILD)/%/synth.v: $(BUILD)/%/1_synth.v
	cp $< $@

# floorplan: outline, scan flops, macros and pins, taps and grid
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum $(LVT_LIBS_SS) $(DRIVER_LIB_SS)
	@echo "$*: floorplan"
	@$(call run,$(call level_env,$*) $(call corner_env,$*,SS) $(call floorplan_env,$*) \
	  $(OPENROAD) flow/floorplan.tcl,$(@D)/logs/2_1_init.log)
	@$(call run,$(call floorplan_env,$*) $(OPENROAD_PYTHON) flow/scan_swap.py $(@D)/2_1_init.odb $(@D)/2_2_scan.odb,$(@D)/logs/2_2_scan.log)
	@$(call run,$(call floorplan_env,$*) $(OPENROAD_PYTHON) $($*_FLOORPLAN) $(@D)/2_2_scan.odb $(@D)/2_3_pins.odb,$(@D)/logs/2_3_pins.log)
	@$(call run,$(call level_env,$*) $(call corner_env,$*,SS) $(call floorplan_env,$*) \
	  $(OPENROAD) flow/power.tcl,$(@D)/logs/2_4_power.log)

# global placement, repair and placed timing at SS
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sum
	@echo "$*: placement"
	@$(call run,$(call level_env,$*) $(call corner_env,$*,SS) $(call place_env,$*) $(OPENROAD) flow/place.tcl,$(@D)/logs/3_place.log)
	@cat $(@D)/reports/3_place_summary.txt

# tile abstract, one corner a session; estimates until the tile is routed
$(TILE_LEF) $(TILE_LIBS) &: $(BUILD)/vbp_tile/views.sum $(foreach corner,SS TT FF,$(LVT_LIBS_$(corner)) $(DRIVER_LIB_$(corner)))
	@echo "vbp_tile: views"
	@$(call run,$(call level_env,vbp_tile) $(call corner_env,vbp_tile,SS) CORNER=SS $(OPENROAD) flow/views.tcl,$(BUILD)/vbp_tile/logs/4_views_SS.log)
	@$(call run,$(call level_env,vbp_tile) $(call corner_env,vbp_tile,TT) CORNER=TT $(OPENROAD) flow/views.tcl,$(BUILD)/vbp_tile/logs/4_views_TT.log)
	@$(call run,$(call level_env,vbp_tile) $(call corner_env,vbp_tile,FF) CORNER=FF $(OPENROAD) flow/views.tcl,$(BUILD)/vbp_tile/logs/4_views_FF.log)

# checks for every landing
ci: ci-function ci-model ci-flow ci-checks

ci-function:
	signoff run signoff/vbp_top.toml --only lock,design,bench,mutants --out $(BUILD)/ci/top
	signoff run signoff/vbp_tile.toml --only lock,design,bench --out $(BUILD)/ci/tile

# the committed vectors must be what the model gives
ci-model:
	python3 model/vbp_model.py --self-test
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

# the floorplan check must fail on a database whose cells are not placed
ci-checks: ci-flow
	! scripts/check_floorplan.py vbp_tile $(BUILD)/vbp_tile/2_2_scan.odb > $(BUILD)/flow/check_floorplan_unplaced.log 2>&1
	grep -q "FAIL" $(BUILD)/flow/check_floorplan_unplaced.log

model:
	$(MAKE) -C model model

# small layout pictures for the run records, cells coloured by unit
pictures: $(BUILD)/vbp_tile/3_place.png $(BUILD)/vbp_top/3_place.png

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.py flow/write_def.tcl
	ODB=$< DEF=$(@:.png=.def) $(OPENROAD) flow/write_def.tcl > $(@D)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(@:.png=.def) $@ $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) >> $(@D)/logs/picture.log

cases:
	python3 model/vbp_model.py --self-test
	python3 model/gen_cases.py

ci-flow: tile-place top-synth
	scripts/check_floorplan.py vbp_tile $(BUILD)/vbp_tile/3_place.odb
	signoff run signoff/vbp_tile.toml --early $(BUILD)/vbp_tile/3_place.odb --out $(BUILD)/flow/early_tile
	signoff run signoff/vbp_top.toml --early $(BUILD)/vbp_top/synth.v --out $(BUILD)/flow/early_top

FORCE:
