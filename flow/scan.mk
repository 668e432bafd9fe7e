# top chains by clock in port order, stitched through the tile chains
vbp_top_SCAN_STITCH := flow/top_scan_stitch.py
# the ring chain is chain 0, whose ports are on the west edge beside the ring node
vbp_top_SCAN_DOMAINS := ring_clk 1 clk 15
vbp_top_SCAN_LOCKUP := DLLx1_ASAP7_75t_L
TILE_SCAN_CHAINS := $(BUILD)/vbp_tile/reports/scan_chains.txt
TOP_SCAN_CHAINS := $(BUILD)/vbp_top/reports/scan_chains.txt
vbp_top_SCAN_ENV := SCAN_SKIP='$(vbp_top_SCAN_SKIP)' SCAN_DOMAINS='$(vbp_top_SCAN_DOMAINS)' SCAN_TILE=vbp_tile \
  SCAN_LOCKUP=$(vbp_top_SCAN_LOCKUP) TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS)

# top shift simulation, with the tile's netlist under every tile instance
TOP_SCAN_SHIFT = python3 scripts/scan_shift.py $(BUILD)/vbp_top/final.v $(TOP_SCAN_CHAINS) $(1) --top vbp_top \
  --netlists $(BUILD)/vbp_tile/final.v --clocks clk ring_clk --libs $(LVT_LIBS_SS) $(VT_ECO_LIBS_SS) $(DRIVER_LIB_SS) --macro-libs $(SRAM_LIB)

.PHONY: top-scan-shift top-scan-shift-pass top-scan-shift-swapped

# Every chain must shift, and a copy with two SI connections exchanged must fail. The two runs are
# independent, so make -j2 runs them side by side.
top-scan-shift: top-scan-shift-pass top-scan-shift-swapped

top-scan-shift-pass: $(BUILD)/vbp_top/final.v $(BUILD)/vbp_tile/final.v $(LVT_LIBS_SS) $(VT_ECO_LIBS_SS)
	$(call TOP_SCAN_SHIFT,$(BUILD)/vbp_top/scan_shift) > $(BUILD)/vbp_top/scan_shift.log 2>&1 \
	  || { cat $(BUILD)/vbp_top/scan_shift.log; exit 1; }
	cat $(BUILD)/vbp_top/scan_shift.log

top-scan-shift-swapped: $(BUILD)/vbp_top/final.v $(BUILD)/vbp_tile/final.v $(LVT_LIBS_SS) $(VT_ECO_LIBS_SS)
	! $(call TOP_SCAN_SHIFT,$(BUILD)/vbp_top/scan_shift_swapped) --swap-si > $(BUILD)/vbp_top/scan_shift_swapped.log 2>&1
	grep "scan: FAIL" $(BUILD)/vbp_top/scan_shift_swapped.log
