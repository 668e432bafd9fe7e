# flat timing and the clock tree through both levels, which sign-off times one level at a time
.PHONY: flat-timing clock-tree timing-faults

TIMING := $(BUILD)/timing
STA := sta -no_init -no_splash -threads $(THREADS) -exit

# The newest sign-off run of a level (build/signoff/vbp_tile by default, or any other --out under build/signoff)
# that holds its netlist and the parasitics of all three corners, else the flow's own netlist and parasitics.
# TILE_RUN= or TOP_RUN= picks the flow's.
signoff_run = $(shell for run in $$(ls -dt $(BUILD)/signoff/*/ 2>/dev/null); do \
  [ -f $${run}parasitics/SS.spef -a -f $${run}parasitics/FF.spef -a -f $${run}parasitics/TT.spef ] \
  && head -1 $${run}layout/final.v 2>/dev/null | grep -q "^module $(1) " && { echo $$run; break; }; done)
ifeq ($(origin TILE_RUN),undefined)
TILE_RUN := $(call signoff_run,vbp_tile)
endif
ifeq ($(origin TOP_RUN),undefined)
TOP_RUN := $(call signoff_run,vbp_top)
endif
TILE_NETLIST ?= $(if $(TILE_RUN),$(TILE_RUN)layout/final.v,$(BUILD)/vbp_tile/final.v)
TOP_NETLIST ?= $(if $(TOP_RUN),$(TOP_RUN)layout/final.v,$(BUILD)/vbp_top/final.v)
run_spef = $(if $(1),$(1)parasitics/$(3).spef,$(BUILD)/$(2)/final.spef)
TILE_SPEF_SS ?= $(call run_spef,$(TILE_RUN),vbp_tile,SS)
TILE_SPEF_FF ?= $(call run_spef,$(TILE_RUN),vbp_tile,FF)
TILE_SPEF_TT ?= $(call run_spef,$(TILE_RUN),vbp_tile,TT)
TOP_SPEF_SS ?= $(call run_spef,$(TOP_RUN),vbp_top,SS)
TOP_SPEF_FF ?= $(call run_spef,$(TOP_RUN),vbp_top,FF)
TOP_SPEF_TT ?= $(call run_spef,$(TOP_RUN),vbp_top,TT)

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so in shift every register behind a
# gate would go untimed. The run-time copies drop the condition on the gate's clock arcs.
TIMING_LIB := $(TIMING)/lib
TIMING_SEQ_LIBS := $(foreach corner,SS FF TT,$(TIMING_LIB)/$(notdir $(filter %_SEQ_LVT_$(corner)_nldm_220123.lib,$(LVT_LIBS_$(corner)))))
timing_libs = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib,$(LVT_LIBS_$(1))) \
  $(TIMING_LIB)/$(notdir $(filter %_SEQ_LVT_$(1)_nldm_220123.lib,$(LVT_LIBS_$(1)))) $(DRIVER_LIB_$(1)) $(SRAM_LIB) \
  $(VT_ECO_LIBS_$(1))

$(TIMING_LIB)/%.lib: $(KIT)/%.lib
	@mkdir -p $(@D)
	@sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@! grep -q 'when : "(ENA)' $@.tmp
	@mv $@.tmp $@

# A session exits 2 when a limit is missed and writes its figures all the same. Any other failure leaves no figures.
flat_env = LIBS='$(call timing_libs,$(2))' TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
  TOP_SPEF=$(TOP_SPEF_$(2)) TILE_SPEF=$(TILE_SPEF_$(2)) SDC=constraints/vbp_top.$(1).sdc MODE=$(1) CORNER=$(2) ESTIMATE=0
session = rm -f $(3) $(3).part; $(1) $(STA) $(2) > $(3:.txt=.log) 2>&1 || [ $$? -eq 2 ] || { tail -20 $(3:.txt=.log); exit 1; }
session_words = $(subst _, ,$(basename $(notdir $(1))))

# setup at the slow corner and hold at both, a session for each mode, corner and check
FLAT_RUNS := func_SS_setup func_SS_hold func_FF_hold shift_SS_setup shift_SS_hold shift_FF_hold

flat-timing: $(foreach run,$(FLAT_RUNS),$(TIMING)/flat/$(run).txt)
	@cat $^ > $(TIMING)/flat_timing.txt
	@grep "against a limit" $(TIMING)/flat_timing.txt
	@test $$(grep -c "against a limit of 0 ps, PASS$$" $(TIMING)/flat_timing.txt) -eq $(words $^)

$(TIMING)/flat/%.txt: $(TIMING_SEQ_LIBS) $(VT_ECO_LIBS_SS) $(VT_ECO_LIBS_FF) FORCE
	@mkdir -p $(@D)
	@echo "flat timing: $*"
	@$(call session,$(call flat_env,$(word 1,$(call session_words,$@)),$(word 2,$(call session_words,$@))) \
	  CHECK=$(word 3,$(call session_words,$@)) OUT=$@,scripts/flat_timing.tcl,$@)

# insertion and skew from the clk port, judged at the slow corner
CLOCK_CORNERS := SS FF TT

clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(TIMING)/clock/$(corner).txt)
	@cat $^ > $(TIMING)/clock_tree.txt
	@grep -E "all sinks|limit|not judged" $(TIMING)/clock_tree.txt
	@! grep -q "FAIL$$" $(TIMING)/clock_tree.txt
	@test $$(grep -c "^SS clk .* against a limit of [0-9]* ps, PASS$$" $(TIMING)/clock_tree.txt) -eq 2

$(TIMING)/clock/%.txt: $(TIMING_SEQ_LIBS) $(VT_ECO_LIBS_SS) $(VT_ECO_LIBS_FF) $(VT_ECO_LIBS_TT) FORCE
	@mkdir -p $(@D)
	@echo "clock tree: $*"
	@$(call session,$(call flat_env,func,$*) OUT=$@,scripts/clock_tree.tcl,$@)

# Each script must fail on its own bad input, on the figure and not on a fault of the input. The period cut to
# 500 ps leaves no slack, and delay cells in place of the tile's clock buffers push the insertion past its limit.
# Both must also stop, without figures, on parasitics that miss nets and on a missing input.
TIMING_FAULTS := $(TIMING)/faults

timing-faults: $(TIMING_SEQ_LIBS)
	@rm -rf $(TIMING_FAULTS) && mkdir -p $(TIMING_FAULTS)
	sed 's/^set period 1176$$/set period 500/' constraints/vbp_top.func.sdc > $(TIMING_FAULTS)/vbp_top.func.sdc
	! cmp -s constraints/vbp_top.func.sdc $(TIMING_FAULTS)/vbp_top.func.sdc
	! $(call flat_env,func,SS) SDC=$(TIMING_FAULTS)/vbp_top.func.sdc CHECK=setup OUT=$(TIMING_FAULTS)/short_period.txt \
	  $(STA) scripts/flat_timing.tcl > $(TIMING_FAULTS)/short_period.log 2>&1
	grep -q "^func SS setup: worst slack -[0-9.]* ps against a limit of 0 ps, FAIL$$" $(TIMING_FAULTS)/short_period.txt

	sed -E 's/^( *)BUFx12_ASAP7_75t_L (clkbuf_)/\1HB4xp67_ASAP7_75t_L \2/' $(TILE_NETLIST) > $(TIMING_FAULTS)/slow_tree.v
	! cmp -s $(TILE_NETLIST) $(TIMING_FAULTS)/slow_tree.v
	! $(call flat_env,func,SS) TILE_NETLIST=$(TIMING_FAULTS)/slow_tree.v OUT=$(TIMING_FAULTS)/slow_tree.txt \
	  $(STA) scripts/clock_tree.tcl > $(TIMING_FAULTS)/slow_tree.log 2>&1
	grep -q "^SS clk insertion [0-9.]* ps against a limit of 595 ps, FAIL$$" $(TIMING_FAULTS)/slow_tree.txt

	awk '/^\*D_NET/ { n++; skip = n % 100 == 0 } !skip { print } /^\*END/ { skip = 0 }' $(TILE_SPEF_SS) \
	  > $(TIMING_FAULTS)/thinned.spef
	! $(call flat_env,func,SS) TILE_SPEF=$(TIMING_FAULTS)/thinned.spef CHECK=setup OUT=$(TIMING_FAULTS)/thinned.txt \
	  $(STA) scripts/flat_timing.tcl > $(TIMING_FAULTS)/thinned.log 2>&1
	grep -q "loaded pins or drivers have no parasitics" $(TIMING_FAULTS)/thinned.log
	! test -e $(TIMING_FAULTS)/thinned.txt

	! $(call flat_env,func,SS) TILE_SPEF=$(TIMING_FAULTS)/absent.spef CHECK=setup OUT=$(TIMING_FAULTS)/absent_flat.txt \
	  $(STA) scripts/flat_timing.tcl > $(TIMING_FAULTS)/absent_flat.log 2>&1
	! $(call flat_env,func,SS) TOP_SPEF=$(TIMING_FAULTS)/absent.spef OUT=$(TIMING_FAULTS)/absent_clock.txt \
	  $(STA) scripts/clock_tree.tcl > $(TIMING_FAULTS)/absent_clock.log 2>&1
	grep -q "absent.spef is missing" $(TIMING_FAULTS)/absent_flat.log
	grep -q "absent.spef is missing" $(TIMING_FAULTS)/absent_clock.log
	! test -e $(TIMING_FAULTS)/absent_flat.txt -o -e $(TIMING_FAULTS)/absent_clock.txt

	@grep -h "FAIL$$" $(TIMING_FAULTS)/short_period.txt $(TIMING_FAULTS)/slow_tree.txt
	@grep -h "no parasitics\|is missing" $(TIMING_FAULTS)/thinned.log $(TIMING_FAULTS)/absent_flat.log \
	  $(TIMING_FAULTS)/absent_clock.log
	@echo "timing-faults: each script failed on its bad input"
