# the project's own checks of targets that sign-off does not measure
.PHONY: checks reset-sim latency check-faults

CHECKS := $(BUILD)/checks
FAULTS := $(CHECKS)/faults
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Every check runs even when an earlier one fails, so that all figures are printed. SLVT share, channels and the tile's
# utilization are taken on the final layouts, clock gating on the synthesized netlists.
checks: $(BUILD)/vbp_tile/synth.v $(BUILD)/vbp_top/synth.v $(BUILD)/vbp_tile/final.odb $(BUILD)/vbp_top/final.odb \
  $(BUILD)/vbp_tile/3_place.odb $(BUILD)/vbp_top/3_place.odb
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/gated_flops.py vbp_tile $(BUILD)/vbp_tile/synth.v --out $(CHECKS) || status=1; \
	python3 scripts/gated_flops.py vbp_top $(BUILD)/vbp_top/synth.v --out $(CHECKS) || status=1; \
	$(OPENROAD_PYTHON) scripts/slvt_share.py vbp_tile $(BUILD)/vbp_tile/final.odb > $(CHECKS)/tile_slvt.log 2>&1 || status=1; \
	grep "^vbp_tile" $(CHECKS)/tile_slvt.log || tail -5 $(CHECKS)/tile_slvt.log; \
	$(OPENROAD_PYTHON) scripts/slvt_share.py vbp_top $(BUILD)/vbp_top/final.odb > $(CHECKS)/top_slvt.log 2>&1 || status=1; \
	grep "^vbp_top" $(CHECKS)/top_slvt.log || tail -5 $(CHECKS)/top_slvt.log; \
	$(OPENROAD_PYTHON) scripts/channels.py $(BUILD)/vbp_top/final.odb > $(CHECKS)/top_channels.log 2>&1 || status=1; \
	grep "^vbp_top" $(CHECKS)/top_channels.log || tail -5 $(CHECKS)/top_channels.log; \
	$(OPENROAD_PYTHON) scripts/utilization.py vbp_tile $(BUILD)/vbp_tile/final.odb > $(CHECKS)/tile_utilization.log 2>&1 \
	  || status=1; \
	grep "^vbp_tile" $(CHECKS)/tile_utilization.log || tail -5 $(CHECKS)/tile_utilization.log; \
	scripts/check_floorplan.py vbp_tile $(BUILD)/vbp_tile/3_place.odb > $(CHECKS)/tile_floorplan.log 2>&1 || status=1; \
	grep "floorplan \(PASS\|FAIL\)" $(CHECKS)/tile_floorplan.log || tail -5 $(CHECKS)/tile_floorplan.log; \
	for stage in 3_place final; do \
	  scripts/check_floorplan.py vbp_top $(BUILD)/vbp_top/$$stage.odb > $(CHECKS)/top_floorplan_$$stage.log 2>&1 || status=1; \
	  echo "$$stage: $$(grep "floorplan \(PASS\|FAIL\)" $(CHECKS)/top_floorplan_$$stage.log || tail -5 $(CHECKS)/top_floorplan_$$stage.log)"; \
	done; \
	exit $$status

reset-sim:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/reset_sim.py --out $(CHECKS)/reset_sim

# each check must fail on its own bad input, and on the figure rather than on a fault of the input
check-faults: $(BUILD)/vbp_tile/synth.v $(BUILD)/vbp_tile/3_place.odb $(BUILD)/vbp_top/3_place.odb
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)/rtl
	cp -r rtl $(FAULTS)/rtl/
	sed -i '/if (!rst_n) begin/{n;/llr_tvalid <= 1.b0;/d}' $(FAULTS)/rtl/rtl/vbp_llr_out.sv
	! cmp -s rtl/vbp_llr_out.sv $(FAULTS)/rtl/rtl/vbp_llr_out.sv
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/reset_sim.py --rtl $(FAULTS)/rtl --out $(FAULTS)/reset_sim > $(FAULTS)/reset_sim.log 2>&1
	grep -q "unknown llr_tvalid" $(FAULTS)/reset_sim.log

	sed '/^module .vbp_regfile/,/^endmodule/s/\bICGx1_ASAP7_75t_L\b/AND2x2_ASAP7_75t_L/' $(BUILD)/vbp_tile/synth.v \
	  > $(FAULTS)/vbp_tile_ungated.v
	! cmp -s $(BUILD)/vbp_tile/synth.v $(FAULTS)/vbp_tile_ungated.v
	! python3 scripts/gated_flops.py vbp_tile $(FAULTS)/vbp_tile_ungated.v --out $(FAULTS) > $(FAULTS)/gated_flops.log 2>&1
	grep -q "flops behind clock gates [0-9.]*% .* FAIL" $(FAULTS)/gated_flops.log

	$(OPENROAD_PYTHON) scripts/fault_layouts.py slvt $(BUILD)/vbp_tile/3_place.odb $(FAULTS)/vbp_tile_slvt.odb \
	  $(SLVT_LEF) > $(FAULTS)/vbp_tile_slvt.log 2>&1
	! $(OPENROAD_PYTHON) scripts/slvt_share.py vbp_tile $(FAULTS)/vbp_tile_slvt.odb > $(FAULTS)/slvt_share.log 2>&1
	grep -q "SLVT share [0-9.]*% .* FAIL" $(FAULTS)/slvt_share.log

	$(OPENROAD_PYTHON) scripts/fault_layouts.py channel $(BUILD)/vbp_top/3_place.odb $(FAULTS)/vbp_top_channel.odb \
	  > $(FAULTS)/vbp_top_channel.log 2>&1
	! $(OPENROAD_PYTHON) scripts/channels.py $(FAULTS)/vbp_top_channel.odb > $(FAULTS)/channels.log 2>&1
	grep -q "channels between tiles at most [0-9.]* um .* FAIL" $(FAULTS)/channels.log

	$(OPENROAD_PYTHON) scripts/fault_layouts.py clock_pin $(BUILD)/vbp_top/3_place.odb $(FAULTS)/vbp_top_clock_pin.odb \
	  > $(FAULTS)/vbp_top_clock_pin.log 2>&1
	! scripts/check_floorplan.py vbp_top $(FAULTS)/vbp_top_clock_pin.odb > $(FAULTS)/top_floorplan.log 2>&1
	grep -q "FAIL pin clk is on the west edge, not north" $(FAULTS)/top_floorplan.log

	! $(OPENROAD_PYTHON) scripts/utilization.py vbp_tile $(BUILD)/vbp_tile/3_place.odb > $(FAULTS)/utilization.log 2>&1
	grep -q "utilization [0-9.]*% against .*" $(FAULTS)/utilization.log

	@grep -h "FAIL" $(FAULTS)/reset_sim.log $(FAULTS)/gated_flops.log $(FAULTS)/slvt_share.log $(FAULTS)/channels.log \
	  $(FAULTS)/top_floorplan.log $(FAULTS)/utilization.log
	@echo "check-faults: every check failed on its bad input"

# Gather and replay latencies inside the design, from a wrapper around the testbench (tb/vbp_latency_tb.sv), since the
# testbench itself keeps to the ports. Both limits are asserted there, and each was seen to fail on an RTL copy with the
# path delayed (runs/bench-checks.rst).
LATENCY := $(CHECKS)/latency
LATENCY_RUN := +test=conflicts,lane_replay,blocked_long

# The clock gate's latch is open while CLK is low, as in the kit's cell. The kit's SRAM model ORs each write into the
# word already held, so the run-time copy writes the word as given.
latency:
	@mkdir -p $(LATENCY)
	@sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v \
	  > $(LATENCY)/fakeram7_256x32.v
	@! cmp -s $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v $(LATENCY)/fakeram7_256x32.v
	@printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' '  reg enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' 'endmodule' > $(LATENCY)/icg.v
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module vbp_latency_tb -j $(THREADS) \
	  --Mdir $(LATENCY) -o vbp_latency $(LATENCY)/icg.v $(LATENCY)/fakeram7_256x32.v $(vbp_top_RTL) tb/vbp_tb.sv \
	  tb/vbp_latency_tb.sv > $(LATENCY)/build.log 2>&1 || { tail -30 $(LATENCY)/build.log; exit 1; }
	@$(LATENCY)/vbp_latency $(LATENCY_RUN) > $(LATENCY)/latency.log 2>&1; status=$$?; \
	  grep -h "^FIGURE\|^LATENCY\|^BENCH" $(LATENCY)/latency.log; \
	  [ $$status -eq 0 ] && grep -q "^LATENCY PASS" $(LATENCY)/latency.log

# the four-state reset simulation and the latency wrapper are short enough for every landing
ci: reset-sim latency
