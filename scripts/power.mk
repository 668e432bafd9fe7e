# standard-cell power of the three loads on the final netlists, and the ratios that the specification limits
.PHONY: power-ratios power-faults power-doc power-doc-faults

POWER := $(BUILD)/power

# The folder of the final netlists and parasitics. Any other folder (make power-ratios POWER_FINAL=build/top_r12) is
# taken by its absolute path, which matches no stage's rule, so the files are read as they stand and no stage runs.
POWER_FINAL := $(BUILD)
power_final := $(if $(filter-out $(BUILD),$(POWER_FINAL)),$(abspath $(POWER_FINAL)),$(BUILD))
POWER_NETLISTS := $(power_final)/vbp_top/final.v $(power_final)/vbp_tile/final.v
POWER_PARASITICS := $(power_final)/vbp_top/final.spef $(power_final)/vbp_tile/final.spef

# The specification's limits hold at SS, so power-ratios judges the ratios there, and POWER_CORNER=TT measures the
# typical corner. The flow extracts one set of parasitics, which timing reads at every corner, so both corners read
# the same SPEF. The Liberty views are those that the final netlists may hold, LVT with the SLVT and RVT of the ECO.
POWER_CORNER := SS
power_libs = $(LVT_LIBS_$(1)) $(DRIVER_LIB_$(1)) $(VT_ECO_LIBS_$(1))
$(foreach corner,SS TT FF,$(eval $(POWER)/$(corner)/power_ratios.log: $(call power_libs,$(corner))))

# Each run is measured between the start and end marks that the testbench prints (POWER MARK lines), which the
# scripts place after the configuration and ahead of the last drain, and in the idle script's quiet stretch.
POWER_RUNS := workload two_lane idle

POWER_BENCH := scripts/power_ratios.py scripts/power_harness.sv tb/vbp_tb.sv $(wildcard tests/cases/*.txt)
POWER_SRAM_MW := 2.0

power_command = python3 scripts/power_ratios.py --top-netlist $(power_final)/vbp_top/final.v \
  --top-spef $(power_final)/vbp_top/final.spef --tile-netlist $(power_final)/vbp_tile/final.v \
  --tile-spef $(power_final)/vbp_tile/final.spef --libs $(call power_libs,$(1)) --sram-lib $(SRAM_LIB) \
  --sram-mw $(POWER_SRAM_MW) --sdc $(vbp_top_SDC) --threads $(THREADS) --work $(POWER)/work
power_measure = @mkdir -p $(POWER)/$(1) && { $(call power_command,$(1)) --reuse --reports $(POWER)/$(1) \
  $(foreach run,$(POWER_RUNS),--run $(run)) > $(POWER)/$(1)/power_ratios.log 2>&1; status=$$?; \
  cat $(POWER)/$(1)/power_ratios.log; exit $$status; }

# The activity does not depend on the corner, so the three runs are simulated once and every corner reads the same
# files. The log is kept only when every run gave its activity.
$(POWER)/activity.log: $(POWER_NETLISTS) $(call power_libs,$(POWER_CORNER)) $(POWER_BENCH)
	@mkdir -p $(POWER) && { $(call power_command,$(POWER_CORNER)) --simulate-only \
	  $(foreach run,$(POWER_RUNS),--run $(run)) > $@.tmp 2>&1; status=$$?; cat $@.tmp; } && test $$status -eq 0
	@mv $@.tmp $@

power-ratios: $(POWER)/activity.log $(POWER_PARASITICS) $(call power_libs,$(POWER_CORNER))
	$(call power_measure,$(POWER_CORNER))

# The same measurement for the power page, made again only when an input has changed. The log of a failed
# measurement is kept, and the page's generator refuses a log that lacks any run's figures.
.PRECIOUS: $(POWER)/%/power_ratios.log
$(POWER)/%/power_ratios.log: $(POWER)/activity.log $(POWER_PARASITICS) scripts/power_report.tcl
	$(call power_measure,$*)

# The power page, from the reports of those measurements at POWER_CORNER and at TT for reference. POWER_RUN names
# the run of the final databases (top_r12) and POWER_COMMIT the commit they were built from, which is this tree's
# unless given.
POWER_DOC := doc/power.rst
POWER_REFERENCE := TT
POWER_RUN :=
POWER_TILE_RUN :=
POWER_COMMIT := $(shell git rev-parse --short HEAD)
POWER_LOGS := $(POWER)/$(POWER_CORNER)/power_ratios.log $(POWER)/$(POWER_REFERENCE)/power_ratios.log
power_doc_command = python3 scripts/power_doc.py --commit $(POWER_COMMIT) --sram-mw $(POWER_SRAM_MW)

power-doc: $(POWER_LOGS)
	@test -n "$(POWER_RUN)" || { echo "power-doc: POWER_RUN must name the run of the final databases"; exit 1; }
	$(power_doc_command) --run-name '$(POWER_RUN)' --tile-run '$(POWER_TILE_RUN)' --judged $(POWER)/$(POWER_CORNER) \
	  --reference $(POWER)/$(POWER_REFERENCE) --out $(POWER_DOC)

# each must fail and leave no page: the judged log cut short, a report without its last section, a report whose top
# cells no longer add up with the rest to the totals, a reference that read other activity, and a judged log at TT
POWER_DOC_FAULTS := $(POWER)/doc_faults
power_doc_faults := cut section sum activity corner
power-doc-faults: $(POWER_LOGS)
	@rm -rf $(POWER_DOC_FAULTS)
	@for fault in $(power_doc_faults); do for corner in $(POWER_CORNER) $(POWER_REFERENCE); do \
	  mkdir -p $(POWER_DOC_FAULTS)/$$fault/$$corner; \
	  cp $(POWER)/$$corner/power_ratios.log $(POWER)/$$corner/*.power.txt $(POWER_DOC_FAULTS)/$$fault/$$corner/; done; done
	head -n 12 $(POWER)/$(POWER_CORNER)/power_ratios.log > $(POWER_DOC_FAULTS)/cut/$(POWER_CORNER)/power_ratios.log
	sed -i '$$d' $(POWER_DOC_FAULTS)/section/$(POWER_CORNER)/two_lane.power.txt
	sed -i 's/^top_cells \([0-9]*\) .*/top_cells \1 0 0 0/' $(POWER_DOC_FAULTS)/sum/$(POWER_CORNER)/idle.power.txt
	sed -i 's/^\(power: workload activity file .*, sha1 \)[0-9a-f]*/\10000000000000000/' \
	  $(POWER_DOC_FAULTS)/activity/$(POWER_REFERENCE)/power_ratios.log
	sed -i 's/^power: corner [^,]*, [^,]*, [^,]*,/power: corner TT, 0.7 V, 25 C,/' \
	  $(POWER_DOC_FAULTS)/corner/$(POWER_CORNER)/power_ratios.log
	@for fault in $(power_doc_faults); do \
	  ! $(power_doc_command) --run-name faults --judged $(POWER_DOC_FAULTS)/$$fault/$(POWER_CORNER) \
	    --reference $(POWER_DOC_FAULTS)/$$fault/$(POWER_REFERENCE) --out $(POWER_DOC_FAULTS)/$$fault/power.rst \
	    > $(POWER_DOC_FAULTS)/$$fault.log 2>&1 || exit 1; \
	  test ! -e $(POWER_DOC_FAULTS)/$$fault/power.rst || exit 1; done
	grep -q "does not end in its verdict" $(POWER_DOC_FAULTS)/cut.log
	grep -q "two_lane.power.txt has no top_cells section" $(POWER_DOC_FAULTS)/section.log
	grep -q "idle: the groups give .* beyond" $(POWER_DOC_FAULTS)/sum.log
	grep -q "workload: the .* activity is not that of" $(POWER_DOC_FAULTS)/activity.log
	grep -q "is at TT (0.7 V, 25 C), not the specification.s SS" $(POWER_DOC_FAULTS)/corner.log
	@for fault in $(power_doc_faults); do grep -h "power_doc: [^F]" $(POWER_DOC_FAULTS)/$$fault.log; done
	@echo "power-doc-faults: the page's generator failed on each bad input"

# each must fail on its bad input: activity read at a scope that is not the design, and a window with clk stopped
POWER_FAULTS := $(POWER)/faults
power-faults: $(POWER)/activity.log $(POWER_PARASITICS) $(call power_libs,$(POWER_CORNER))
	@mkdir -p $(POWER_FAULTS)
	! $(call power_command,$(POWER_CORNER)) --run workload --reuse --scope vbp_tb/dut --label _scope \
	  --reports $(POWER_FAULTS) > $(POWER_FAULTS)/scope.log 2>&1
	grep -q "workload: activity annotated on [0-9.]*% of pins, below" $(POWER_FAULTS)/scope.log
	! $(call power_command,$(POWER_CORNER)) --run workload --stop-clock 200 --label _stopped \
	  --reports $(POWER_FAULTS) > $(POWER_FAULTS)/stopped.log 2>&1
	grep -q "workload: clk toggled 0 times in a window of 200 cycles" $(POWER_FAULTS)/stopped.log
	@grep -h "annotated on\|clk toggled\|ratios FAIL" $(POWER_FAULTS)/scope.log $(POWER_FAULTS)/stopped.log
	@echo "power-faults: the power script failed on each bad input"
