# standard-cell power of the three loads on the final netlists, and the ratios that the specification limits
.PHONY: power-ratios power-faults power-doc power-doc-faults

POWER := $(BUILD)/power

# The folder of the final netlists and parasitics. Any other folder (make power-ratios POWER_FINAL=build/top_r12) is
# taken by its absolute path, which matches no stage's rule, so the files are read as they stand and no stage runs.
POWER_FINAL := $(BUILD)
power_final := $(if $(filter-out $(BUILD),$(POWER_FINAL)),$(abspath $(POWER_FINAL)),$(BUILD))
POWER_INPUTS := $(power_final)/vbp_top/final.v $(power_final)/vbp_top/final.spef $(power_final)/vbp_tile/final.v \
  $(power_final)/vbp_tile/final.spef $(LVT_LIBS_TT) $(DRIVER_LIB_TT) $(VT_ECO_LIBS_TT)

# Each run is measured between the start and end marks that the testbench prints (POWER MARK lines), which the
# scripts place after the configuration and ahead of the last drain, and in the idle script's quiet stretch.
POWER_RUNS := workload two_lane idle

POWER_SCRIPTS := scripts/power_ratios.py scripts/power_report.tcl scripts/power_harness.sv tb/vbp_tb.sv \
  $(wildcard tests/cases/*.txt)
POWER_SRAM_MW := 2.0

power_command = python3 scripts/power_ratios.py --top-netlist $(power_final)/vbp_top/final.v \
  --top-spef $(power_final)/vbp_top/final.spef --tile-netlist $(power_final)/vbp_tile/final.v \
  --tile-spef $(power_final)/vbp_tile/final.spef --libs $(LVT_LIBS_TT) $(DRIVER_LIB_TT) $(VT_ECO_LIBS_TT) \
  --sram-lib $(SRAM_LIB) --sram-mw $(POWER_SRAM_MW) --sdc $(vbp_top_SDC) --threads $(THREADS) --work $(POWER)/work
power_measure = @mkdir -p $(POWER) && { $(power_command) $(foreach run,$(POWER_RUNS),--run $(run)) \
  > $(POWER)/power_ratios.log 2>&1; status=$$?; cat $(POWER)/power_ratios.log; exit $$status; }

power-ratios: $(POWER_INPUTS)
	$(power_measure)

# The same measurement for the power page, made again only when an input has changed. The log of a failed
# measurement is kept, and the page's generator refuses a log that lacks any run's figures.
.PRECIOUS: $(POWER)/power_ratios.log
$(POWER)/power_ratios.log: $(POWER_INPUTS) $(POWER_SCRIPTS)
	$(power_measure)

# The power page, from the reports of that measurement. POWER_RUN names the run of the final databases (top_r12)
# and POWER_COMMIT the commit they were built from, which is this tree's unless given.
POWER_DOC := doc/power.rst
POWER_RUN :=
POWER_TILE_RUN :=
POWER_COMMIT := $(shell git rev-parse --short HEAD)
power_doc_command = python3 scripts/power_doc.py --commit $(POWER_COMMIT) --sram-mw $(POWER_SRAM_MW)

power-doc: $(POWER)/power_ratios.log
	@test -n "$(POWER_RUN)" || { echo "power-doc: POWER_RUN must name the run of the final databases"; exit 1; }
	$(power_doc_command) --run-name $(POWER_RUN) --tile-run '$(POWER_TILE_RUN)' --power $(POWER) --out $(POWER_DOC)

# each must fail and leave no page: the log cut short, a report without its last section, and a report whose top
# cells no longer add up with the rest to the totals
POWER_DOC_FAULTS := $(POWER)/doc_faults
power-doc-faults: $(POWER)/power_ratios.log
	@rm -rf $(POWER_DOC_FAULTS)
	@for fault in cut section sum; do mkdir -p $(POWER_DOC_FAULTS)/$$fault/work; \
	  cp $(POWER)/power_ratios.log $(POWER_DOC_FAULTS)/$$fault/; cp $(POWER)/work/*.power.txt $(POWER_DOC_FAULTS)/$$fault/work/; done
	head -n 12 $(POWER)/power_ratios.log > $(POWER_DOC_FAULTS)/cut/power_ratios.log
	sed -i '$$d' $(POWER_DOC_FAULTS)/section/work/two_lane.power.txt
	sed -i 's/^top_cells \([0-9]*\) .*/top_cells \1 0 0 0/' $(POWER_DOC_FAULTS)/sum/work/idle.power.txt
	@for fault in cut section sum; do \
	  ! $(power_doc_command) --run-name faults --power $(POWER_DOC_FAULTS)/$$fault \
	    --out $(POWER_DOC_FAULTS)/$$fault/power.rst > $(POWER_DOC_FAULTS)/$$fault.log 2>&1 || exit 1; \
	  test ! -e $(POWER_DOC_FAULTS)/$$fault/power.rst || exit 1; done
	grep -q "does not end in its verdict" $(POWER_DOC_FAULTS)/cut.log
	grep -q "two_lane.power.txt has no top_cells section" $(POWER_DOC_FAULTS)/section.log
	grep -q "idle: the groups give .* beyond" $(POWER_DOC_FAULTS)/sum.log
	@grep -h "power_doc: [^F]" $(POWER_DOC_FAULTS)/cut.log $(POWER_DOC_FAULTS)/section.log $(POWER_DOC_FAULTS)/sum.log
	@echo "power-doc-faults: the page's generator failed on each bad input"

# each must fail on its bad input: activity read at a scope that is not the design, and a window with clk stopped
power-faults: $(POWER_INPUTS)
	@mkdir -p $(POWER)/faults
	! $(power_command) --run workload --reuse --scope vbp_tb/dut --label _scope > $(POWER)/faults/scope.log 2>&1
	grep -q "workload: activity annotated on [0-9.]*% of pins, below" $(POWER)/faults/scope.log
	! $(power_command) --run workload --stop-clock 200 --label _stopped > $(POWER)/faults/stopped.log 2>&1
	grep -q "workload: clk toggled 0 times in a window of 200 cycles" $(POWER)/faults/stopped.log
	@grep -h "annotated on\|clk toggled\|ratios FAIL" $(POWER)/faults/scope.log $(POWER)/faults/stopped.log
	@echo "power-faults: the power script failed on each bad input"
