vbp_tile_JSON := designs/vbp_tile.json
vbp_tile_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(vbp_tile_JSON))
vbp_tile_SDC := constraints/vbp_tile.func.sdc
vbp_tile_SHIFT_SDC := constraints/vbp_tile.shift.sdc
vbp_tile_UNITS := vbp_agu vbp_regfile vbp_cmac vbp_round vbp_demap vbp_lane_ctrl
vbp_tile_BLACKBOXES :=

# synthesis
vbp_tile_SYNTH_ARGS :=
vbp_tile_SYNTH_MACROS :=

# floorplan. The first scan netlist at RF_ENTRIES = 8 has 3,335 um2 of cells; with 12% growth through the clock
# tree and repair it needs a core of 6,440 um2 to end at 58%, so the tile is 82.62 um square (298 rows of 80.46 um).
vbp_tile_DIE := 0 0 82.62 82.62
vbp_tile_CORE := 1.08 1.08 81.54 81.54
vbp_tile_FLOORPLAN := flow/tile_floorplan.py
vbp_tile_GRID := flow/tile_grid.tcl
vbp_tile_LEFS := $(CELL_LEFS)
vbp_tile_MACRO_LIBS :=
vbp_tile_SCAN_SKIP :=
vbp_tile_FLOORPLAN_ENV := TILE_PIN_LAYER=M5 TILE_PIN_MARGIN=2.0

# placement
vbp_tile_DENSITY := 0.62
vbp_tile_LAYERS := M2-M6
vbp_tile_CLOCK_LAYERS := M4-M6
# 58% at the end, less the 12% growth still to come
vbp_tile_UTILIZATION := 51.8

# scan and clock tree. Four chains of about 690 flops, in bands of eight rows.
vbp_tile_SCAN_CHAINS := 4
vbp_tile_SCAN_BAND := 2.16
vbp_tile_CTS_BUFFER := BUFx12_ASAP7_75t_L
vbp_tile_CTS_CLUSTER_SIZE := 20
vbp_tile_CTS_CLUSTER_DIAMETER := 40
# A block's hold reads 4 to 6 ps worse in flat timing than alone, so the tile keeps 10 ps.
vbp_tile_HOLD_MARGIN := 10

# routing
vbp_tile_ROUTE_ADJUSTMENT := M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.2
vbp_tile_FILL_CELLS := DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
