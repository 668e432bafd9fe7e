# Timpanogos-VBP

Timpanogos-VBP is the vector baseband processor of a 5G base-station modem chip, hardened on ASAP7 at 850 MHz. It runs
uplink channel estimation, equalization and max-log soft demapping on 16-bit complex samples under 64-bit vector
operations. Eight lane tiles (`vbp_tile`, hardened once and placed eight times) sit under the top `vbp_top`, which holds
a 16-bank sample memory of `fakeram7_256x32` SRAMs with its conflict arbiter and crossbars, the operation sequencer, a
128-bit AXI4-Stream sample input, a 128-bit AXI4-Stream LLR output and a configuration ring node on its own 100 MHz clock.

![vbp_top routed in top run 17, cells coloured by unit as the legend names them, with the eight tiles and sixteen SRAMs in grey](runs/top-r17-route.png)
![vbp_tile routed in top run 16's build (as tile run 12, which top run 17's tile repeats), cells coloured by unit](runs/tile-r16-route.png)

`make signoff` takes both levels from a clean checkout to GDS and runs the sign-off and the project's own scripts. The
figures below are those of top run 17 (runs/top-r17), a `make -j2 signoff` from an empty build folder whose stages ran
at the commits that its run record names. Both levels give SIGNOFF PASS on that build, in both modes (`func`, `shift`)
at every corner, with DRC, LVS and static IR drop; the Sign-off row below gives the runs. Every target below is met,
the project's own scripts all pass, and `signoff/pending` is empty. `make handoff` writes the hand-off views from this
build (below).

After the tool has built each clock tree, the flow trims it. Inside the tile, delay buffers whose whole subtree is late
are taken out and early clock gates are padded (`flow/clock_trim.tcl`). At the top, late delay buffers and leaf pads
come out, except a delay buffer whose output net drives the trunk, the tree is moved to the middle of the tiles' flop
arrivals at its root, each leaf is aimed there on the global route, and the lockup latches move up the tree
(`flow/clock_balance.tcl`).

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty unless the row says otherwise. They come
from top run 17's `make -j2 signoff`, whose top ran its timing ECO, final stage and sign-off at commit 5522162, unless
the Run column names another run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 850 MHz (1176 ps) | tile: sign-off setup +38.7 ps (SS) and hold +24.2 ps (SS) and +6.7 ps (FF) in both modes; top: sign-off setup +28.3 ps (SS) and hold +27.5 ps (SS) and +6.1 ps (FF) in both modes, after the threshold-voltage and timing ECOs; flat timing through both levels with sign-off's parasitics: func setup +14.1 ps (SS), hold +24.2 ps (SS) and +5.5 ps (FF) in both modes, shift setup +4,482.2 ps | runs/top-r17 | 5522162 |
| Complex multiply-accumulates a cycle | 8 | 8 (`FIGURE cmac_per_cycle`, bench run test=workload; sign-off's `bench_cmac_per_cycle` and goals check) | runs/top-r17 | 5522162 |
| Cells a tile | 22,000 (estimate) | 24,881 at synthesis with RF_ENTRIES 8 (sign-off's `synth_cells`), 22,686 with buffers and ties aside (sign-off's size check) | runs/top-r17 | 5522162 |
| Cells of the top | 17,000 (estimate) | 35,024 by sign-off's count of the synthesized netlist (`synth_cells`) and 31,684 with buffers and ties aside (sign-off's size check); the estimate is exceeded about twice over (architecture document, Cells and area) | runs/top-r17 | 5522162 |
| Outline | tile at most 6,475 um², top at most 92,150 um² | tile 80.46 x 80.46 um (6,473.8 um²), top 375.84 x 245.16 um (92,141 um²), sign-off's goals check passes at both levels | runs/top-r17 | 5522162 |
| Tile utilization | 58% at the end | 58.3% routed at 80.46 um square (`scripts/utilization.py`, `make checks`) | runs/top-r17 | 5522162 |
| Channels between tiles | at most 12 um | 10.02 um (`scripts/channels.py` on the routed top, `make checks`) | runs/top-r17 | 5522162 |
| Gather latency | at most 8 cycles | 6 cycles, and a replayed request issues 1 cycle after it lost arbitration (`FIGURE gather_latency_max`, `FIGURE replay_issue_delay_max`, `make latency` with `tb/vbp_latency_tb.sv`, in top run 17's `make signoff`); both assertions fail on a delayed RTL copy (runs/bench-checks) | runs/top-r17 | 5522162 |
| Insertion delay and skew | 595 ps and 100 ps through the hierarchy | 465.8 to 535.7 ps, skew 69.9 ps at SS; 274.7 to 343.8 ps, skew 69.1 ps at FF; 344.6 to 413.4 ps, skew 68.7 ps at TT (29,052 sinks, `scripts/clock_tree.tcl` on both final netlists with sign-off's parasitics) | runs/top-r17 | 5522162 |
| SLVT share | at most 25% | 0.0% (tile), 0.1% (top: 39 of 46,124 standard cells, after both ECOs) (`scripts/slvt_share.py` on the final databases, `make checks`) | runs/top-r17 | 5522162 |
| Flops behind clock gates | at least 92% | 99.9% (tile, 2,750 of 2,753), 97.5% (top, 6,843 of 7,016) in the synthesized netlists (`scripts/gated_flops.py`, `make checks`) | runs/top-r17 | 5522162 |
| Static IR drop | 3% per rail, shared in the limits as 0.5% for the tile and 2.5% for the top | tile: 0.15% on VDD and 0.23% on VSS; top: 2.18% on VDD and 1.79% on VSS, fed at the modeled bumps (sign-off's `ir` check) | runs/top-r17 | 5522162 |
| Idle and two-lane power | 15% and 40% of full load | idle 13.2% and two lanes 37.6% of the workload's standard-cell power (48.75 mW), in windows between the testbench's `POWER MARK` lines, on the final netlists with their parasitics at SS (`make power-ratios`; SRAM power, an estimate, is left out; `doc/power.rst` gives the figures, with TT for reference) | runs/top-r17 | 5522162 |
| Scan | every flop on a chain, shift through every chain | tile: four chains of 688 to 689 flops; top: 16 chains of 45 to 2,065 flops through the tiles; shift passes through every chain of both final netlists and fails on a copy with two SI connections swapped (`make scan-shift top-scan-shift`) | runs/top-r17 | 5522162 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks) in `make signoff`; top SIGNOFF PASS (29 checks) under `--record`, which wrote `runs/signoff.csv` at aa4b450, then SIGNOFF PASS (30 checks) in a plain run; in `make signoff` itself the top passed every check but `record` | runs/top-r17 | 5522162, aa4b450 |

## Weaknesses

Weaknesses that stay open:

- The top's IR drop on VDD is 2.18%, 0.32 points under its 2.5%, and 0.93 points above release 1.0's at the same bumps
  and grid. Its worst point is `delaybuf_21_clk`, the clock delay buffer in front of a trunk cell that
  `flow/clock_balance.tcl` keeps; whether that buffer sets the figure has not been traced.
- After an ECO, the detailed router can stop on a pin without access (DRT-1231) at a cell that the ECO did not touch.
  The timing ECO then destroys that cell's wires and routes again in the same session, and the second attempt keeps the
  first attempt's markers to its end (621 in top run 17). Every short among them was checked against the database and
  found stale, and sign-off's DRC and routing checks pass, but the stage's own violation report cannot be read as the
  layout's.
- The global route stage writes its sink report (`reports/5_1_grt_trunk.txt`) after the shift constraints are read, so
  its register arrivals include the shift mode's lockup latches (report only).
- Mutants: the default draw passes at both levels, 27 of 30 caught at each. Two of the top's survivors (lane control
  line 155, address generation line 322) and the three in the tile's `all` class are argued from the RTL and not
  proved. The top's third, in the ring node (`rtl/vbp_ring.sv` line 82: `dropped` not loaded in a ring reset), has not
  been analysed, and no test catches it. With `--seed 1` the tile catches 26 of 30 (at 7918fcf). Of the four left, one
  only holds the tile's clock gate open, one shifts the tile's reset by a cycle in test mode, and two change the `busy`
  flags that keep the gate open while work is pending; no test catches them (runs/bench-checks, Another draw of mutants
  and The tile's default draw).
- DRC covers the windows that sign-off draws. On this build its default draw covered 190 of the top's 950 windows and
  36 of the tile's 81, all clean, and no draw with another seed has been run. ASAP7 has no LVS device deck and no
  antenna rules.
- `signoff run --release` has not been run on this build.
- Figures that involve the SRAMs are estimates. The kit's SRAM has no layout and a typical view only.

Release 1.0 is the build of top run 16 at commit 5c133d1 (runs/top-r16). `eco/vbp_top_vt_listed.txt` holds the cells
that its threshold-voltage ECO took to SLVT by name; it ran at commit 5c133d1, and the flow no longer reads it.

## Hand-off views

`make handoff` writes the views below into `build/handoff`, reads each one back with the tool that would use it, and
lists them with their SHA-256 checksums and commit in `MANIFEST` (none of them is committed). The sizes are those of top
run 17, written at commit 4f25f67 from the build of its `make signoff`, with every read-back passing:

| View | Files | Size (bytes) |
|---|---|---|
| Layout, tiles and SRAMs merged | `vbp_top.gds` | 125,127,810 |
| Tile layout | `vbp_tile.gds` | 33,748,506 |
| Netlists, without and with supply pins | `vbp_top.v`, `vbp_top.pg.v` | 9,289,315 and 10,673,797 |
| | `vbp_tile.v`, `vbp_tile.pg.v` | 4,070,872 and 4,842,574 |
| Parasitics, one a corner (SS, TT, FF) | `vbp_top_*.spef` | 93,440,103 each |
| | `vbp_tile_*.spef` | 36,639,800 each |
| Abstracts | `vbp_top.lef`, `vbp_tile.lef` | 77,882 and 33,303 |
| Timing models (SS, TT, FF) | `vbp_top_*.lib` | 328,606, 328,036 and 327,824 |
| | `vbp_tile_*.lib` | 155,848, 155,612 and 155,477 |
| Constraints, standing alone | `vbp_top.func.sdc`, `vbp_top.shift.sdc` | 181,397 and 180,387 |

The integration notes' pin table is written from the top's abstract (SHA-256 cd63afaa..., `make pin-table`). Read back
by OpenSTA with the netlists and parasitics, the constraints give the flow's own worst figures to within 0.02 ps (func
setup +28.30 ps at SS and hold +6.12 ps at FF, shift setup +4,518.80 ps and hold +10.95 ps). The flow resolves each port
budget against one register for SS and FF together, on the extracted parasitics; sign-off, one corner at a time, gives
setup +28.3 ps and hold +6.1 ps at FF in both modes. KLayout counts 8 instances of `vbp_tile` and 16 of
`fakeram7_256x32` in the top cell. The integration notes give the pins, the supply connection, the clock's insertion and
skew, the port budgets, resets and scan (Integration, in `doc/`), and the power summary is `doc/power.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model, its vector generator and two Murphi models of the arbiter |
| `tests/cases/` | Vectors written by `model/gen_cases.py` (generated, not edited by hand) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages, with their settings by level |
| `eco/` | Inputs of release 1.0's ECOs that the current flow no longer reads, named with the commit at which they ran in the README |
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
the scan shift through every chain at both levels (`scan-shift`, `top-scan-shift`), flat timing in both modes, setup at
SS and hold at SS and FF (`flat-timing`), insertion delay and skew from the `clk` port to every flop and SRAM clock pin (`clock-tree`), the
power ratios of the idle, two_lane and workload runs on the final netlists at SS (`power-ratios`, with `POWER_CORNER=TT` for the typical corner), the checks of gated flops,
SLVT share, channels, tile utilization and the floorplan and scan check on the top's placed and final databases
(`checks`), the reset simulation and the latencies (`latency`). It takes
several hours. The project's scripts are shown to fail on a bad input by `make check-faults`, `make timing-faults`,
`make power-faults`, `make power-doc-faults`, `make handoff-faults` and `make pin-table-faults` (the abstract with
`rst_n` moved off the edge), all on top run 16's build at commit 5c133d1. `make check-faults` also shows the floorplan
check failing on the placed top of top run 17 with `clk` moved to the west edge, at commit f7ab357 (and the check
passes on the placed top itself).

Other targets: the stages of each level (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`,
`tile-views`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`), `make pictures`, `make handoff` (the views for chip integration in build/handoff, each read back by its tool), `make pin-table` (the table of the top's pins in the integration notes, written from the top's abstract), `make power-doc` (doc/power.rst from the reports of `power-ratios` at SS and at TT for reference, both on one simulation of each run, with `POWER_FINAL` naming the folder of the final netlists and parasitics, `POWER_RUN` their run and `POWER_COMMIT` their commit; `make power-doc-faults` shows its generator failing on a cut-off log, a missing report section, groups that miss the totals, a TT log that read other activity and a judged log at TT), `make cases`

(regenerates the vectors) and `make model` (the Murphi models, outside CI). Each stage saves its database, and stages
rerun when the content of their inputs changes. The top's routed database goes through a threshold-voltage ECO
(`flow/vt_eco.tcl`, stage `5_3_vt_eco`) before fill: on extracted parasitics, cells on paths that miss setup at SS and
drivers of pins over their slew limit become SLVT, and cells on paths short of the hold margin at FF become RVT. The
flavours share footprints and pins, so no wire changes. A timing ECO follows on the same extraction
(`flow/timing_eco.tcl`, stage `5_4_timing_eco`): the resizer repairs setup within 20 ps and hold within 6 ps of their
limits, a net whose far input pins are over their slew limit gets a buffer halfway along, the changed cells are
legalized with every other cell locked, and the nets whose pins changed, with the other signal nets of their cells, are
routed again, globally and in detail, for at most 30 iterations of the detailed router.
