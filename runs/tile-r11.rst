Tile run 11: the ungated flops trimmed, scan outputs buffered
===========================================================

Run 10 left two things for the tile's next build. Sign-off's electrical check found the four scan outputs driven by the
last flop of their chain with no buffer, and the stitcher now adds one. The tree builder had put the three ungated flops
(``stall``, ``lane_enable_q``, ``reset_n_q``) about 50 ps after the latest gated flop, behind a chain of delay buffers.
``flow/clock_trim.tcl`` now takes buffers out of that chain, one at a time, while each removal brings those flops nearer
to the gated flops' mean arrival in the placement estimate. The outline, density and routing settings are run 10's.
The build started from a clean ``build/`` at commit 59f42c2.

The trim report (``reports/4_cts_trim.txt``)::

    2750 gated and 3 ungated flops: lane_enable_q$_DFF_P_/CLK, reset_n_q$_DFF_P_/CLK, stall$_SDFF_PP0_/CLK
    13 buffers of a single load between them and the shared tree
    ungated mean 38.3 ps after the gated mean; clkbuf_regs_0_clk (BUFx12_ASAP7_75t_L) adds 23.3 ps
    ungated mean 14.9 ps after the gated mean; delaybuf_35_clk (BUFx12_ASAP7_75t_L) adds 23.4 ps
    ungated mean -8.6 ps after the gated mean; delaybuf_34_clk (BUFx12_ASAP7_75t_L) adds 23.5 ps
    2 buffers removed; ungated mean now -8.6 ps after the gated mean (gated 346.0 ps, ungated 337.4 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Insertion at SS, flow's report on the extracted tile
     - 254 to 376 ps
     - 255.8 to 365.2 ps (spread 109.4 ps)
   * - Setup at SS, extracted (sign-off)
     - +41.6 ps
     - +42.7 ps
   * - Hold at FF, extracted (sign-off)
     - +7.2 ps
     - +7.9 ps
   * - Hold buffers, clock tree and global route
     - 1,357
     - 1,357 and 19
   * - Router violations, by iteration
     - 6,588 to 0
     - 6,715, 1,134, 923, 35, 2, 1, 1, 0
   * - Detailed routing, 8 threads
     - 62 min
     - 27 min
   * - Utilization (``scripts/utilization.py``, taps and hold cells included)
     - 58.2%
     - 58.2% (3,570.1 of 6,130.9 um²)
   * - Power, workload (sign-off)
     - 5.55 mW
     - 5.54 mW

The trim moved the three flops into the gated flops' range, but the tile's spread is still 109 ps at SS, since the
gated branches themselves spread from about 256 to 365 ps: each leaf clock gate builds its own two-level tree, and the
gates sit at different depths of the root's tree. The tile's spread alone is over the whole design's 100 ps skew limit,
so the flat clock figure stays missed until the tile's tree is rebuilt with fewer levels.

Sign-off. A first ``signoff run signoff/vbp_tile.toml --record`` (run tile_r11a) passed every check but one: electrical
passed all its items, and failed only because signoff/pending still held the scan-output row, which sign-off reports
as a row under which nothing fails::

    FAIL  electrical   13 of 14 items passed, 108 s
            fail pending/port_buffers: nothing fails under the pending row vbp_tile:electrical:port_buffers: remove the row

The row was removed and the run repeated with ``--record`` (run tile_r11b), which gave::

    SIGNOFF PASS vbp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The 26 checks include slack in both modes at every corner (setup +42.7 ps, hold +7.9 ps), electrical (13 of 13),
DRC, LVS, equivalence, gatesim from random starts on both netlists, power (5.54 mW on the workload), IR drop, coverage
and mutants. The run took 30 minutes on 3 cores; its figures are in runs/signoff.csv.

Open after this run: the tile's own clock spread (109 ps at SS) and its insertion (up to 365 ps) leave little of the
flat budget of 595 ps and 100 ps for the top's trunk, so the flat clock figures stay missed (see the top's run).

.. image:: tile-r11-route.png
   :width: 320
