# views for chip integration, from the final databases of both levels
.PHONY: handoff handoff-faults pin-table pin-table-faults

HANDOFF := $(BUILD)/handoff
# The final databases. Named by another spelling of the same folder (make handoff HANDOFF_FINAL=$PWD/build), they
# match no stage's rule, so the views are built from the databases as they stand and no stage is run again.
HANDOFF_FINAL := $(BUILD)
HANDOFF_LOGS := $(BUILD)/flow/handoff
HANDOFF_LEVELS := vbp_tile vbp_top
HANDOFF_CORNERS := SS TT FF

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v \
  $(HANDOFF)/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef $(HANDOFF)/$(level)_$(corner).lib)) \
  $(HANDOFF)/vbp_top.func.sdc $(HANDOFF)/vbp_top.shift.sdc
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/gds_$(level).log $(HANDOFF_LOGS)/layout_$(level).log \
  $(HANDOFF_LOGS)/layout_$(level).pg.log $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/spef_$(level)_$(corner).log \
  $(HANDOFF_LOGS)/liberty_$(level)_$(corner).log)) \
  $(foreach mode,func shift,$(HANDOFF_LOGS)/timing_$(mode)_SS_setup.log $(HANDOFF_LOGS)/timing_$(mode)_FF_hold.log)

handoff: $(HANDOFF)/MANIFEST
	@grep -h -E "PASS$$|read back" $(HANDOFF_CHECKS)
	@cat $<

# the kit's cells as each level's netlist holds them, the SLVT and RVT ones only at the top after its ECO
handoff_libs = $(LVT_LIBS_$(2)) $(DRIVER_LIB_$(2))$(if $(filter vbp_top,$(1)), $(SLVT_LIBS_$(2)) $(RVT_LIBS_$(2)) $(SRAM_LIB) \
  $(HANDOFF)/vbp_tile_$(2).lib)
HANDOFF_KIT := $(foreach corner,$(HANDOFF_CORNERS),$(LVT_LIBS_$(corner)) $(DRIVER_LIB_$(corner)) $(SLVT_LIBS_$(corner)) \
  $(RVT_LIBS_$(corner)))
HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vbp_tile_$(corner).lib)

# a session's log is kept, and shown in part when it fails
handoff_run = $(1) > $(2).tmp 2>&1 || { grep -v -E "^Warning 1212|^\[WARNING (ORD-2011|STA-1111)\]" $(2).tmp | tail -20; exit 1; }; \
  mv $(2).tmp $(2)

# streams: the top's already holds the tile's layout. The platform ships no layout for the SRAM, so its cell stays
# empty in the top's stream, for the SRAM's own stream to fill by name at the chip.
$(HANDOFF)/%.gds: $(HANDOFF_FINAL)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

handoff_gds_vbp_top := --count vbp_tile=8 --count fakeram7_256x32=16 $(foreach cell,$(vbp_top_EMPTY_CELLS),--empty $(cell)) \
  --block vbp_tile=$(HANDOFF)/vbp_tile.gds

$(HANDOFF_LOGS)/gds_%.log: $(HANDOFF)/%.gds flow/handoff_gds.py
	@mkdir -p $(@D)
	@$(call handoff_run,$(PYTHON_EXE) flow/handoff_gds.py $< $* $(handoff_gds_$*),$@)

$(HANDOFF_LOGS)/gds_vbp_top.log: $(HANDOFF)/vbp_tile.gds

# netlists without and with supplies
$(HANDOFF)/%.pg.v: $(HANDOFF_FINAL)/%/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_run,ODB=$< SUPPLIES=1 OUT=$@ $(OPENROAD) flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/write_$*.pg.v.log)

$(HANDOFF)/%.v: $(HANDOFF_FINAL)/%/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_run,ODB=$< SUPPLIES=0 OUT=$@ $(OPENROAD) flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/write_$*.v.log)

# ASAP7 has one set of extraction rules, so the flow and sign-off read the same parasitics at every corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vbp_tile_$(corner).spef): $(HANDOFF_FINAL)/vbp_tile/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vbp_top_$(corner).spef): $(HANDOFF_FINAL)/vbp_top/final.spef
	@mkdir -p $(@D)
	cp $< $@

# the tile's abstract and timing views, as the top was built with them
$(HANDOFF)/vbp_tile.lef: $(HANDOFF_FINAL)/vbp_tile/views/vbp_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vbp_tile_%.lib: $(HANDOFF_FINAL)/vbp_tile/views/vbp_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's constraints for each mode, as the timer holds them after reading constraints/ on the final database the
# way flow/final.tcl does. The session also gives the worst setup at SS and hold at FF that the written file must
# repeat.
$(HANDOFF)/vbp_top.%.sdc: $(HANDOFF_FINAL)/vbp_top/final.odb $(HANDOFF_FINAL)/vbp_top/final.spef constraints/vbp_top.%.sdc \
  flow/handoff_sdc.tcl $(BOTH_CORNER_LIBS) $(VT_LIBS) $(foreach file,vbp_tile.lef $(notdir $(TILE_LIBS)),$(HANDOFF_FINAL)/vbp_tile/views/$(file))
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_run,$(call level_env,vbp_top) $(call corners_env,vbp_top) SDC=constraints/vbp_top.$*.sdc MODE=$* \
	  VT_LIBS_SS='$(SLVT_LIBS_SS) $(RVT_LIBS_SS)' VT_LIBS_FF='$(SLVT_LIBS_FF) $(RVT_LIBS_FF)' ODB=$< \
	  SPEF=$(HANDOFF_FINAL)/vbp_top/final.spef OUT=$@ FIGURES=$(HANDOFF_LOGS)/vbp_top.$*.figures \
	  $(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/write_vbp_top.$*.sdc.log)

# the top's abstract for the chip's floorplan
$(HANDOFF)/vbp_top.lef: $(HANDOFF_FINAL)/vbp_top/final.odb flow/handoff_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_run,ODB=$< SUPPLY_LAYERS='M8 M9' OPEN_LAYERS='M8 M9' OUT=$@ \
	  $(OPENROAD) flow/handoff_lef.tcl,$(HANDOFF_LOGS)/write_vbp_top.lef.log)

# the top's timing model of the functional mode, one corner a session: with several corners loaded, the fast model
# took the slow clock-to-output
$(HANDOFF)/vbp_top_%.lib: $(HANDOFF)/vbp_top.v $(HANDOFF)/vbp_top_%.spef $(HANDOFF)/vbp_top.func.sdc $(HANDOFF)/vbp_tile_%.lib \
  flow/handoff_liberty.tcl $(HANDOFF_KIT)
	@$(call handoff_run,DESIGN=vbp_top MODE=func CORNER=$* LIBS='$(call handoff_libs,vbp_top,$*)' NETLIST=$< \
	  SPEF=$(HANDOFF)/vbp_top_$*.spef SDC=$(HANDOFF)/vbp_top.func.sdc WORK=$(HANDOFF_LOGS) OUT=$@ \
	  $(STA) flow/handoff_liberty.tcl,$(HANDOFF_LOGS)/write_vbp_top_$*.lib.log)

# Each view read back by the tool that uses it. OpenROAD reads the abstracts with the netlists, whose ports must be
# the abstract's pins.
handoff_layout_vbp_tile := LEFS='$(TECH_LEF) $(CELL_LEFS)' SUPPLY_LAYERS=M6 OBSTRUCTED='M1 M2 M3 M4 M5 M6' OPEN_LAYERS= COUNT=
handoff_layout_vbp_top := LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(RVT_LEF) $(SRAM_LEF) $(HANDOFF)/vbp_tile.lef' \
  SUPPLY_LAYERS='M8 M9' OBSTRUCTED='M1 M2 M3 M4 M5 M6 M7' OPEN_LAYERS='M8 M9' COUNT='vbp_tile=8 fakeram7_256x32=16'

$(HANDOFF_LOGS)/layout_%.log: $(HANDOFF)/%.v $(HANDOFF)/%.lef $(HANDOFF)/vbp_tile.lef flow/handoff_layout.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,$(handoff_layout_$*) DESIGN=$* ABSTRACT=$(HANDOFF)/$*.lef NETLIST=$< OUT=$(@:.log=.count) \
	  $(OPENROAD) flow/handoff_layout.tcl,$@)

$(HANDOFF_LOGS)/layout_%.pg.log: $(HANDOFF)/%.pg.v $(HANDOFF_LOGS)/layout_%.log
	@$(call handoff_run,$(handoff_layout_$*) DESIGN=$* ABSTRACT=$(HANDOFF)/$*.lef NETLIST=$< OUT=$(@:.log=.count) \
	  SAME_AS=$(HANDOFF_LOGS)/layout_$*.count $(OPENROAD) flow/handoff_layout.tcl,$@)

# OpenSTA reads the timing models against the abstracts' pins, and the parasitics with the netlists
handoff_level = $(if $(filter vbp_top%,$(1)),vbp_top,vbp_tile)
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_LOGS)/liberty_%.log: $(HANDOFF)/%.lib flow/handoff_liberty_check.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,DESIGN=$(call handoff_level,$*) LIBERTY=$< ABSTRACT=$(HANDOFF)/$(call handoff_level,$*).lef \
	  $(STA) flow/handoff_liberty_check.tcl,$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/liberty_vbp_tile_$(corner).log): $(HANDOFF)/vbp_tile.lef
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/liberty_vbp_top_$(corner).log): $(HANDOFF)/vbp_top.lef

$(HANDOFF_LOGS)/spef_%.log: $(HANDOFF)/%.spef flow/handoff_spef.tcl $(HANDOFF_KIT)
	@mkdir -p $(@D)
	@$(call handoff_run,DESIGN=$(call handoff_level,$*) NETLIST=$(HANDOFF)/$(call handoff_level,$*).v SPEF=$< \
	  LIBS='$(call handoff_libs,$(call handoff_level,$*),$(call handoff_corner,$*))' $(STA) flow/handoff_spef.tcl,$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/spef_vbp_tile_$(corner).log): $(HANDOFF)/vbp_tile.v
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/spef_vbp_top_$(corner).log): $(HANDOFF)/vbp_top.v $(HANDOFF_TILE_LIBS)

# The top's constraints alone, with the netlist and parasitics, give the flow's worst setup at SS and hold at FF
# within 1 ps. In the functional mode the flow's final reports are held to it as well.
handoff_field = $(word $(1),$(subst _, ,$(2)))

$(HANDOFF_LOGS)/timing_%.log: $(HANDOFF)/vbp_top.v $(foreach corner,SS FF,$(HANDOFF)/vbp_top_$(corner).spef) $(HANDOFF_KIT) \
  $(HANDOFF_TILE_LIBS) flow/handoff_timing.tcl
	@$(call handoff_run,DESIGN=vbp_top MODE=$(call handoff_field,1,$*) CORNER=$(call handoff_field,2,$*) \
	  CHECK=$(call handoff_field,3,$*) LIBS='$(call handoff_libs,vbp_top,$(call handoff_field,2,$*))' \
	  NETLIST=$(HANDOFF)/vbp_top.v SPEF=$(HANDOFF)/vbp_top_$(call handoff_field,2,$*).spef \
	  SDC=$(HANDOFF)/vbp_top.$(call handoff_field,1,$*).sdc FIGURES=$(HANDOFF_LOGS)/vbp_top.$(call handoff_field,1,$*).figures \
	  REPORT=$(if $(filter func,$(call handoff_field,1,$*)),$(HANDOFF_FINAL)/vbp_top/reports/final_$(call handoff_field,3,$*).txt) \
	  $(STA) flow/handoff_timing.tcl,$@)

$(foreach check,SS_setup FF_hold,$(HANDOFF_LOGS)/timing_func_$(check).log): $(HANDOFF)/vbp_top.func.sdc
$(foreach check,SS_setup FF_hold,$(HANDOFF_LOGS)/timing_shift_$(check).log): $(HANDOFF)/vbp_top.shift.sdc

# every file with its size, checksum and commit, once each has been read back
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py $(HANDOFF) $@ $(HANDOFF_FILES)

# The pin table of the integration notes, from the top's abstract. PIN_TABLE_RUN is printed in the table and changes
# with the views that are handed over.
PIN_TABLE_LEF := $(HANDOFF)/vbp_top.lef
PIN_TABLE_RUN := top run 17

pin-table: doc/vbp_top_pins.rst

doc/vbp_top_pins.rst: $(PIN_TABLE_LEF) flow/pin_table.py
	python3 flow/pin_table.py $< --run "$(PIN_TABLE_RUN)" --out $@.tmp
	mv $@.tmp $@

PIN_TABLE_FAULTS := $(BUILD)/flow/pin_table_faults

# the table must refuse a pin on no edge: rst_n moved 10 um into the block
pin-table-faults: $(PIN_TABLE_LEF) flow/pin_table.py
	@rm -rf $(PIN_TABLE_FAULTS) && mkdir -p $(PIN_TABLE_FAULTS)
	awk '/^  PIN rst_n$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 10; $$4 += 10; moved = 0 } { print }' $< \
	  > $(PIN_TABLE_FAULTS)/vbp_top_inward.lef
	! cmp -s $< $(PIN_TABLE_FAULTS)/vbp_top_inward.lef
	! python3 flow/pin_table.py $(PIN_TABLE_FAULTS)/vbp_top_inward.lef --run fault --out $(PIN_TABLE_FAULTS)/pins.rst \
	  > $(PIN_TABLE_FAULTS)/pin_table.log 2>&1
	grep -q "^  rst_n touches no edge of the [0-9.]* x [0-9.]* um outline$$" $(PIN_TABLE_FAULTS)/pin_table.log
	! test -e $(PIN_TABLE_FAULTS)/pins.rst
	@cat $(PIN_TABLE_FAULTS)/pin_table.log

# Each script must fail on a bad input: a stream short of a tile, constraints that differ, an abstract short of a
# pin, a model with a renamed pin, parasitics that miss nets, a stray file beside the views, and for the writers a
# missing database, a database without the straps, constraints that name an absent port and missing parasitics.
HANDOFF_FAULTS := $(BUILD)/flow/handoff_faults

handoff-faults: $(HANDOFF)/MANIFEST
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  next(item for item in layout.cell('vbp_top').each_inst() if item.cell.name == 'vbp_tile').delete(); \
	  layout.write(sys.argv[2])" $(HANDOFF)/vbp_top.gds $(HANDOFF_FAULTS)/vbp_top.gds
	! $(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_FAULTS)/vbp_top.gds vbp_top $(handoff_gds_vbp_top) \
	  > $(HANDOFF_FAULTS)/gds.log 2>&1
	grep -q "^FAIL: vbp_top has 7 instances of vbp_tile, not 8$$" $(HANDOFF_FAULTS)/gds.log

	sed 's/^set_clock_uncertainty -setup 35.0000 clk$$/set_clock_uncertainty -setup 45.0000 clk/' $(HANDOFF)/vbp_top.func.sdc \
	  > $(HANDOFF_FAULTS)/vbp_top.func.sdc
	! cmp -s $(HANDOFF)/vbp_top.func.sdc $(HANDOFF_FAULTS)/vbp_top.func.sdc
	! DESIGN=vbp_top MODE=func CORNER=SS CHECK=setup LIBS='$(call handoff_libs,vbp_top,SS)' NETLIST=$(HANDOFF)/vbp_top.v \
	  SPEF=$(HANDOFF)/vbp_top_SS.spef SDC=$(HANDOFF_FAULTS)/vbp_top.func.sdc FIGURES=$(HANDOFF_LOGS)/vbp_top.func.figures \
	  REPORT= $(STA) flow/handoff_timing.tcl > $(HANDOFF_FAULTS)/timing.log 2>&1
	grep -q "^vbp_top func SS setup: read back .*, FAIL$$" $(HANDOFF_FAULTS)/timing.log

	awk '/^  PIN req_valid$$/ { skip = 1 } !skip { print } /^  END req_valid$$/ { skip = 0 }' $(HANDOFF)/vbp_tile.lef \
	  > $(HANDOFF_FAULTS)/vbp_tile.lef
	! $(handoff_layout_vbp_tile) DESIGN=vbp_tile ABSTRACT=$(HANDOFF_FAULTS)/vbp_tile.lef NETLIST=$(HANDOFF)/vbp_tile.v \
	  OUT=$(HANDOFF_FAULTS)/layout.count $(OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_FAULTS)/layout.log 2>&1
	grep -q "^FAIL: ports and abstract pins differ: req_valid$$" $(HANDOFF_FAULTS)/layout.log

	sed 's/pin("req_valid")/pin("req_strobe")/' $(HANDOFF)/vbp_tile_FF.lib > $(HANDOFF_FAULTS)/vbp_tile_FF.lib
	! DESIGN=vbp_tile LIBERTY=$(HANDOFF_FAULTS)/vbp_tile_FF.lib ABSTRACT=$(HANDOFF)/vbp_tile.lef \
	  $(STA) flow/handoff_liberty_check.tcl > $(HANDOFF_FAULTS)/liberty.log 2>&1
	grep -q "^FAIL: ports and abstract pins differ: req_strobe req_valid$$" $(HANDOFF_FAULTS)/liberty.log

	awk '/^\*D_NET/ { count++; skip = count % 100 == 0 } !skip { print } /^\*END/ { skip = 0 }' $(HANDOFF)/vbp_tile_SS.spef \
	  > $(HANDOFF_FAULTS)/vbp_tile_SS.spef
	! DESIGN=vbp_tile NETLIST=$(HANDOFF)/vbp_tile.v SPEF=$(HANDOFF_FAULTS)/vbp_tile_SS.spef LIBS='$(call handoff_libs,vbp_tile,SS)' \
	  $(STA) flow/handoff_spef.tcl > $(HANDOFF_FAULTS)/spef.log 2>&1
	grep -q "^FAIL: " $(HANDOFF_FAULTS)/spef.log

	mkdir -p $(HANDOFF_FAULTS)/views && cp $(HANDOFF)/vbp_top.lef $(HANDOFF)/vbp_tile.lef $(HANDOFF_FAULTS)/views
	! python3 flow/handoff_manifest.py $(HANDOFF_FAULTS)/views $(HANDOFF_FAULTS)/views/MANIFEST $(HANDOFF)/vbp_top.lef \
	  > $(HANDOFF_FAULTS)/manifest.log 2>&1
	grep -q "holds vbp_tile.lef, but the build names no other file$$" $(HANDOFF_FAULTS)/manifest.log

	! ODB=$(HANDOFF_FAULTS)/absent.odb SUPPLIES=0 OUT=$(HANDOFF_FAULTS)/absent.v $(OPENROAD) flow/handoff_netlist.tcl \
	  > $(HANDOFF_FAULTS)/netlist.log 2>&1
	! test -e $(HANDOFF_FAULTS)/absent.v
	! ODB=$(HANDOFF_FINAL)/vbp_tile/final.odb SUPPLY_LAYERS='M8 M9' OPEN_LAYERS='M8 M9' OUT=$(HANDOFF_FAULTS)/vbp_tile_straps.lef \
	  $(OPENROAD) flow/handoff_lef.tcl > $(HANDOFF_FAULTS)/lef.log 2>&1
	grep -q "VDD has no strap on M8 M9" $(HANDOFF_FAULTS)/lef.log
	sed 's/get_ports {sin_tvalid sin_tdata\* sin_tlast}/get_ports {sin_tvalid sin_tdata* sin_tlast sin_tuser}/' \
	  constraints/vbp_top.func.sdc > $(HANDOFF_FAULTS)/vbp_top.absent_port.sdc
	! $(call level_env,vbp_top) $(call corners_env,vbp_top) SDC=$(HANDOFF_FAULTS)/vbp_top.absent_port.sdc MODE=func \
	  VT_LIBS_SS='$(SLVT_LIBS_SS) $(RVT_LIBS_SS)' VT_LIBS_FF='$(SLVT_LIBS_FF) $(RVT_LIBS_FF)' ODB=$(HANDOFF_FINAL)/vbp_top/final.odb \
	  SPEF=$(HANDOFF_FINAL)/vbp_top/final.spef OUT=$(HANDOFF_FAULTS)/vbp_top.func.sdc.out FIGURES=$(HANDOFF_FAULTS)/func.figures \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_FAULTS)/sdc.log 2>&1
	grep -q "constraints match nothing" $(HANDOFF_FAULTS)/sdc.log
	! test -e $(HANDOFF_FAULTS)/vbp_top.func.sdc.out
	! DESIGN=vbp_top MODE=func CORNER=SS LIBS='$(call handoff_libs,vbp_top,SS)' NETLIST=$(HANDOFF)/vbp_top.v \
	  SPEF=$(HANDOFF_FAULTS)/absent.spef SDC=$(HANDOFF)/vbp_top.func.sdc WORK=$(HANDOFF_FAULTS) OUT=$(HANDOFF_FAULTS)/vbp_top_SS.lib \
	  $(STA) flow/handoff_liberty.tcl > $(HANDOFF_FAULTS)/liberty_writer.log 2>&1
	! test -e $(HANDOFF_FAULTS)/vbp_top_SS.lib

	@grep -h "^FAIL\|read back" $(HANDOFF_FAULTS)/*.log
	@echo "handoff-faults: each script failed on its bad input"
