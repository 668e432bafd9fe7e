# standard-cell power of the three loads on the final netlists, and the ratios that the specification limits
.PHONY: power-ratios power-faults

POWER := $(BUILD)/power
POWER_SUMMARY := $(POWER)/power_summary.rst

# The folder of the final netlists and parasitics. Any other folder (make power-ratios POWER_FINAL=build/top_r12) is
# taken by its absolute path, which matches no stage's rule, so the files are read as they stand and no stage runs.
POWER_FINAL := $(BUILD)
power_final := $(if $(filter-out $(BUILD),$(POWER_FINAL)),$(abspath $(POWER_FINAL)),$(BUILD))
POWER_INPUTS := $(power_final)/vbp_top/final.v $(power_final)/vbp_top/final.spef $(power_final)/vbp_tile/final.v \
  $(power_final)/vbp_tile/final.spef $(LVT_LIBS_TT) $(DRIVER_LIB_TT) $(VT_ECO_LIBS_TT)

# Each run is measured between the start and end marks that the testbench prints (POWER MARK lines), which the
# scripts place after the configuration and ahead of the last drain, and in the idle script's quiet stretch.
POWER_RUNS := workload two_lane idle

power_command = python3 scripts/power_ratios.py --top-netlist $(power_final)/vbp_top/final.v \
  --top-spef $(power_final)/vbp_top/final.spef --tile-netlist $(power_final)/vbp_tile/final.v \
  --tile-spef $(power_final)/vbp_tile/final.spef --libs $(LVT_LIBS_TT) $(DRIVER_LIB_TT) $(VT_ECO_LIBS_TT) \
  --sram-lib $(SRAM_LIB) --sdc $(vbp_top_SDC) --threads $(THREADS) --work $(POWER)/work

power-ratios: $(POWER_INPUTS)
	@mkdir -p $(POWER)
	@$(power_command) --summary $(POWER_SUMMARY) $(foreach run,$(POWER_RUNS),--run $(run)) \
	  > $(POWER)/power_ratios.log 2>&1; status=$$?; cat $(POWER)/power_ratios.log; exit $$status

# each must fail on its bad input: activity read at a scope that is not the design, and a window with clk stopped
power-faults: $(POWER_INPUTS)
	@mkdir -p $(POWER)/faults
	! $(power_command) --summary $(POWER)/faults/scope.rst --run workload --reuse --scope vbp_tb/dut \
	  --label _scope > $(POWER)/faults/scope.log 2>&1
	grep -q "workload: activity annotated on [0-9.]*% of pins, below" $(POWER)/faults/scope.log
	! $(power_command) --summary $(POWER)/faults/stopped.rst --run workload --stop-clock 200 \
	  --label _stopped > $(POWER)/faults/stopped.log 2>&1
	grep -q "workload: clk toggled 0 times in a window of 200 cycles" $(POWER)/faults/stopped.log
	@grep -h "annotated on\|clk toggled\|ratios FAIL" $(POWER)/faults/scope.log $(POWER)/faults/stopped.log
	@echo "power-faults: the power script failed on each bad input"
