# Timpanogos-VBP

Timpanogos-VBP is the vector baseband processor of a 5G base-station modem chip, hardened on ASAP7 at 850 MHz. It runs
uplink channel estimation, equalization and max-log soft demapping on 16-bit complex samples under 64-bit vector
operations. Eight lane tiles (`vbp_tile`, hardened once and placed eight times) sit under the top `vbp_top`, which holds
a 16-bank sample memory of `fakeram7_256x32` SRAMs with its conflict arbiter and crossbars, the operation sequencer, a
128-bit AXI4-Stream sample input, a 128-bit AXI4-Stream LLR output and a configuration ring node on its own 100 MHz clock.

![vbp_top routed in top run 12, cells coloured by unit as the legend names them, with the eight tiles and sixteen SRAMs in grey](runs/top-r12-route.png)
![vbp_tile routed in tile run 11, cells coloured by unit](runs/tile-r11-route.png)

The RTL is frozen at commit d439dd4, the last functional change; a later change to it is made as an ECO, as the
specification describes. `make signoff` takes both levels to GDS and runs the sign-off and the project's own scripts.
The last full sign-off is that of top run 12 on tile run 11: the tile with SIGNOFF PASS (26 checks) and the top with
SIGNOFF PASS (29 checks, run top_r12), in both modes (`func`, `shift`) at every corner, with DRC, LVS and static IR
drop. Flat timing through both levels with sign-off's parasitics passes there (func setup +1.0 ps at SS, hold +4.7 ps
at FF). One target is still missed, so the design is not signed off: the clock skew through both levels is 100.0 ps at
SS, over its 100 ps limit by less than 0.05 ps (`signoff/pending`).

The clock trees have since been rebuilt at their cause. The clean `make signoff` of top run 15 (commit 8267b58,
runs/top-r15) meets the skew with 74.6 ps at SS and 67.8 ps at FF and gives the tile SIGNOFF PASS, but the top fails
sign-off by setup -4.9 ps (llr_tready into clock-gate enables) and hold -1.9 ps, so that run is not signed off either. Inside the tile, delay buffers whose whole subtree is late are taken out and early clock gates are padded
(`flow/clock_trim.tcl`): in tile run 12 the tile's flops spread over 33.7 ps at SS on sign-off's parasitics, against 62
ps in tile run 11, and the tile signs off with SIGNOFF PASS (27 checks, runs/tile-r12). At the top, late delay buffers and leaf
pads come out, the tree is moved to the middle of the tiles' flop arrivals at its root, each leaf is aimed there, and
the lockup latches, which run 12 showed late on their falling edge, move up the tree (`flow/clock_balance.tcl`). Top
run 14, the top of a clean `make signoff` whose tile came out identical to tile run 12, has reached the global route
stage with it, where the trunk read 33 ps later than in the balancing session (runs/top-r14).
The flow's parasitics now reach every net (`flow/names.tcl`), the clock ECO stage that never finished is gone, and the
testbench fails on a read of data that its stimulus never wrote.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty unless the row says otherwise.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 850 MHz (1176 ps) | tile: sign-off setup +42.7 ps (SS) and hold +7.9 ps (FF) in both modes, SIGNOFF PASS; top: sign-off setup +15.6 ps (SS) and hold +4.7 ps (FF) in both modes, SIGNOFF PASS, after the threshold-voltage ECO; flat timing through both levels with sign-off's parasitics: func setup +1.0 ps (SS, llr_tready into the LLR output's clock-gate enable), hold +4.7 ps (FF), shift setup passes | runs/tile-r11, runs/top-r12 | 59f42c2, ded8525 |
| Complex multiply-accumulates a cycle | 8 | 8.000 (`FIGURE cmac_per_cycle`, bench run test=workload) | signoff bench | 3fa8fd4 |
| Cells a tile | 22,000 (estimate) | 24,881 at first synthesis with RF_ENTRIES 8 | runs/tile-r06 | 2918e4c |
| Cells of the top | 17,000 (estimate) | 39,868 at first synthesis, 35,053 at RTL freeze and 35,029 in the synthesis of top run 8 (sign-off's `synth_cells`) (open) | runs/top-r01, runs/top-r08 | 8e01931, 1312c62 |
| Outline | tile at most 6,475 um², top at most 92,150 um² | tile 80.46 x 80.46 um (6,473.8 um²), top 375.84 x 245.16 um (92,141 um²), sign-off's goals check passes at both levels | runs/outline-goals, runs/tile-r12 | fc1b636 |
| Tile utilization | 58% at the end | 58.2% routed at 80.46 um square (`scripts/utilization.py`) | runs/tile-r11, runs/top-r12 | 59f42c2, ded8525 |
| Channels between tiles | at most 12 um | 10.02 um (`scripts/channels.py` on the routed top) | runs/top-r12 | ded8525 |
| Gather latency | at most 8 cycles | 6 cycles over 761 conflict-free gather steps, and a replayed request issues 1 cycle after it lost arbitration (`FIGURE gather_latency_max`, `FIGURE replay_issue_delay_max`, `make latency` with `tb/vbp_latency_tb.sv`); both fail on a delayed RTL copy | runs/bench-checks | 44c5140 |
| Insertion delay and skew | 595 ps and 100 ps through the hierarchy | 473.7 to 548.3 ps, skew 74.6 ps at SS; 283.8 to 351.6 ps, skew 67.8 ps at FF (`scripts/clock_tree.tcl` on both final netlists with sign-off's parasitics): met. The top's tree is balanced on the global route and the tile's tree rebuilt (33.7 ps). The leaf pads leave setup -4.9 ps and hold -1.9 ps in the top's sign-off (signoff/pending) | runs/top-r15 | 8267b58 |
| SLVT share | at most 25% | 0% (tile), 0.0% (top: 19 of 44,801 standard cells, after the ECO) (`scripts/slvt_share.py` on the final databases) | runs/tile-r11, runs/top-r12 | 59f42c2, ded8525 |
| Flops behind clock gates | at least 92% | 99.9% (tile), 97.5% (top) in the synthesized netlists (`scripts/gated_flops.py`) | runs/tile-r11, runs/top-r12 | d439dd4 |
| Static IR drop | 0.5% tile, 2.5% top | tile: passes sign-off's `ir` check; top: 1.13% on VDD and 1.27% on VSS, fed at the modeled bumps (sign-off's `ir` check) | runs/tile-r11, runs/top-r12 | 59f42c2, ded8525 |
| Idle and two-lane power | 15% and 40% of full load | idle 13.1% and two lanes 37.5% of the workload's standard-cell power (48.53 mW), and at TT for reference 5.9% and 32.3% (of 56.09 mW), in windows between the testbench's `POWER MARK` lines, on the final netlists of top run 12 and tile run 11 with their parasitics (`make power-ratios`, the power summary; SRAM power, an estimate, is left out) | runs/power-ss | c47099a |
| Scan | every flop on a chain, shift through every chain | tile: four chains of 688 to 689 flops, shift passes on the routed tile; top: 16 chains of 45 to 2,065 flops with 31 lockup latches, shift passes through all 16 on the final netlist and fails on a copy with two SI connections swapped | runs/tile-r11, runs/top-r12 | 59f42c2, ded8525 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (26 checks, tile run 11 and its rebuild; 27 checks on tile run 12 with the rebuilt tree); top: SIGNOFF PASS (29 checks, run top_r12, with tile run 11) | runs/tile-r11, runs/tile-r12, runs/top-r12 | 59f42c2, 44c5140, ded8525 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model, its vector generator and two Murphi models of the arbiter |
| `tests/cases/` | Vectors written by `model/gen_cases.py` (generated, not edited by hand) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages, with their settings by level |
| `scripts/` | The project's own checks: floorplan and scan targets, flat timing and the clock tree through the hierarchy, power ratios, scan shift, reset simulation, utilization, SLVT share, gated flops and channels |
| `signoff/` | Sign-off configurations, the locked limits, the bump feed points and the list of open items (`signoff/pending`) |
| `doc/` | Architecture, interface, integration notes, design review, model checking and the power summary (generated by `make power-doc`) |
| `runs/` | The run table and a record of each deciding run |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and OpenROAD with its `sta`, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` also needs Rumur (Debian package `rumur`).

## Use

The test command, which CI runs:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench` at the tile,
the model's self-test with a check that the committed vectors are what the generator gives, the tile's flow through
global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check (`scripts/check_floorplan.py`, also shown to fail on an unplaced
database), `signoff run --early` on both levels, a four-state reset simulation of the top in Icarus in which no
control output may be unknown after reset, and the gather and replay latencies measured inside the design by a wrapper
around the testbench in Verilator (`make latency`).

    make signoff

rebuilds both levels from a clean checkout to GDS and runs `signoff run` at each level, then the project's own scripts:
the scan shift through every chain at both levels (`scan-shift`, `top-scan-shift`), flat timing at SS and FF in both
modes (`flat-timing`), insertion delay and skew from the `clk` port to every flop and SRAM clock pin (`clock-tree`), the
power ratios of the idle, two_lane and workload runs on the final netlists at SS (`power-ratios`, with `POWER_CORNER=TT` for the typical corner), the checks of gated flops,
SLVT share, channels and tile utilization (`checks`), the reset simulation and the latencies (`latency`). It takes
several hours. The project's scripts are shown to fail on a bad input by `make check-faults` and `make timing-faults`
(both run on the final inputs of tile run 11 and top run 8), `make power-faults` (on top run 12's final netlists) and `make pin-table-faults` (on top run 12's abstract with `rst_n`
moved off the edge).

Other targets: the stages of each level (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`,
`tile-views`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`), `make pictures`, `make handoff` (the views for chip integration in build/handoff, each read back by its tool), `make pin-table` (the table of the top's pins in the integration notes, written from the top's abstract), `make power-doc` (doc/power.rst from the reports of `power-ratios` at SS and at TT for reference, both on one simulation of each run, with `POWER_FINAL` naming the folder of the final netlists and parasitics, `POWER_RUN` their run and `POWER_COMMIT` their commit; `make power-doc-faults` shows its generator failing on a cut-off log, a missing report section, groups that miss the totals, a TT log that read other activity and a judged log at TT), `make cases`

(regenerates the vectors) and `make model` (the Murphi models, outside CI). Each stage saves its database, and stages
rerun when the content of their inputs changes. The top's routed database goes through a threshold-voltage ECO
(`flow/vt_eco.tcl`, stage `5_3_vt_eco`) before fill: on extracted parasitics, cells on paths that miss setup at SS and
drivers of pins over their slew limit become SLVT, and cells on paths short of the hold margin at FF become RVT. The
flavours share footprints and pins, so no wire changes. A timing ECO follows on the same extraction
(`flow/timing_eco.tcl`, stage `5_4_timing_eco`): the resizer repairs setup within 20 ps and hold within 6 ps of their
limits, the changed cells are legalized with every other cell locked, and the nets whose pins changed, with the other
signal nets of their cells, are routed again, globally and in detail, for at most six iterations of the detailed router.
