# Timpanogos-VBP

Timpanogos-VBP is the vector baseband processor of a 5G base-station modem chip, hardened on ASAP7 at 850 MHz. It runs
uplink channel estimation, equalization and max-log soft demapping on 16-bit complex samples under 64-bit vector
operations. Eight lane tiles (`vbp_tile`, hardened once and placed eight times) sit under the top `vbp_top`, which holds
a 16-bank sample memory of `fakeram7_256x32` SRAMs with its conflict arbiter and crossbars, the operation sequencer, a
128-bit AXI4-Stream sample input, a 128-bit AXI4-Stream LLR output and a configuration ring node on its own 100 MHz clock.

![vbp_top placed, cells by unit](runs/top-r04-place.png)

The tile is routed to GDS and the top is placed. The design is not signed off: the top's clock tree and routing and the
full sign-off run at both levels are the next stage.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty unless the row says otherwise.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 850 MHz (1176 ps) | tile routed and extracted: setup +52.1 ps at SS, hold +3.8 ps at FF; top placed on the routed tile's views: WNS +59.1 ps, ideal clocks | runs/tile-r09, runs/top-r05 | ac0a27c |
| Complex multiply-accumulates a cycle | 8 | 8.000 (`FIGURE cmac_per_cycle`, bench run test=workload) | signoff bench | 15c11ab |
| Cells a tile | 22,000 (estimate) | 24,881 at first synthesis with RF_ENTRIES 8 | runs/tile-r06 | 2918e4c |
| Cells of the top | 17,000 (estimate) | 39,868 at first synthesis, 34,946 now (open) | runs/top-r01 | 8e01931 |
| Tile utilization | 58% at the end | 55% after routing and repair (51.0% at placement) | runs/tile-r09 | ac0a27c |
| Channels between tiles | at most 12 um | 10.02 um at most (`make checks`) | runs/top-r04 | 8586c15 |
| Gather latency | at most 8 cycles | 6 cycles by the pipeline | not measured by a run | |
| Insertion delay and skew | 595 ps, 100 ps through the hierarchy | inside the tile only: 290 to 357 ps at SS (spread 67 ps); the top has no tree yet | runs/tile-r09 | ac0a27c |
| SLVT share | at most 25% | 0% at placement at both levels (`make checks`) | runs/tile-r08, runs/top-r04 | 8586c15 |
| Flops behind clock gates | at least 92% | 99.9% (tile), 97.6% (top) in the synthesized netlists (`make checks`) | runs/tile-r08, runs/top-r04 | 8586c15 |
| Static IR drop | 0.5% tile, 2.5% top | not run | | |
| Idle and two-lane power | 15% and 40% of full load | not run | | |
| Scan | every flop on a chain, shift through every chain | tile: four chains of 688 to 689 flops, shift simulation passes (`make scan-shift`); top not stitched | runs/tile-r09 | ac0a27c |
| Sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and `--early` | | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench and its list of failing runs (`tb/pending`) |
| `model/` | The bit-exact reference model, its vector generator and two Murphi models of the arbiter |
| `tests/cases/` | Vectors written by `model/gen_cases.py` (generated, not edited by hand) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, scan and placement stages, with their settings by level |
| `scripts/` | The floorplan and scan target check |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Architecture, interface, integration notes, design review and model checking |
| `runs/` | The run table and a record of each deciding run |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with `read_slang`),
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` also needs Rumur
(Debian package `rumur`).

## Use

The test command, which CI runs:

    make -j3 ci

It runs `signoff run --only lock,design,bench,mutants` at the top and `--only lock,design,bench` at the tile, the model's
self-test with a check that the committed vectors are what the generator gives, the tile's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check (`scripts/check_floorplan.py`, also shown to fail on an unplaced
database), `signoff run --early` on both levels, and a four-state reset simulation of the top in Icarus in which no
control output may be unknown after reset.

Other targets: `make tile-place`, `make tile-cts`, `make tile-route`, `make tile-final` (fill, GDS, netlist and SPEF),
`make scan-shift`, `make tile-views` (the tile's LEF and Liberty per corner, from the routed tile),
`make top-place`, `make pictures`, `make checks` (gated flops, SLVT share, channels and tile utilization against the
specification's limits), `make check-faults` (each of those checks failing on a bad input), `make cases` (regenerates
the vectors) and `make model` (the Murphi models, outside CI). Stages rerun when the content of their inputs changes.
