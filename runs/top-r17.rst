Top run 17: the repaired ring node, constraints and flow from a clean build
==========================================================================

The build folder of release 1.0 went with its machine, so ``make -j2 signoff`` ran again from an empty build folder,
at the commits that repair the ring node (79fa2d3), budget the ends of scan chain 0 against ``ring_clk`` (1155567),
repair shift hold with the shift constraints alone (2a652b4) and keep the top's late delay buffers that drive the trunk
(10c06f9, below). The tile's stages ran with the content of commit 2a652b4, the top's floorplan and placement with
that of 5df63f2, and the top's clock tree on with that of 10c06f9.

Cause
-----

The ring node returned its word counter to 0 in every idle cycle and entered its drop state only in a ring reset, so
the words after a gap inside a frame were read as a new frame. Its view of the core reset was a two-flop sample of
``core_reset_n`` on ``ring_clk``, which acknowledged writes for two to three ``ring_clk`` cycles after the core had
entered reset and missed a core reset shorter than a ``ring_clk`` cycle. The bench's new tests failed on that node::

    ring_gap, one idle cycle inside a frame: cycle 4 sent 0040, node sent ff60, want nothing
    ring_core_reset, pulse of 1 clk cycles, header 6.2 ns from the rise: write acknowledged in the core reset
    ring_slow_reset, pulse of 1 clk cycles 58.6 ns after the last word: STATUS 00000003 2 us after the reset

The flow read the shift SDC over the functional one, so the functional false path to the tiles' scan inputs and the
functional port budgets stayed in force while shift hold was repaired.

Fix
---

The node now enters its drop state at an idle cycle inside a frame and leaves it at the first idle cycle after a
dropped word. Its view of the core reset clears asynchronously with ``rst_n`` and with ``core_reset_n`` and is released
through two ``ring_clk`` flops (``u_ring.u_core_view``). A view cleared by ``core_reset_n`` alone still acknowledged 6 of
the 128 headers of ``ring_core_reset`` that arrived within three ``clk`` edges after the fall, and then dropped them.
The three tests pass on the repaired node, and every other bench run passes as before.

Each flow stage that repairs shift hold holds the shift constraints in an OpenSTA mode of their own, with scenes
``ss_shift`` and ``ff_shift`` defined before the parasitics are set up, and repairs hold in both modes.

Sign-off's crossings check, run on the top's placed database, takes ``rst_n`` and ``core_reset_n`` into
``u_ring.u_core_view`` as a reset synchronizer. Its entry for ``u_ring.ring_out_data`` to ``scan_out`` matched no
crossing once ``scan_out[0]`` was timed on ``ring_clk``, and was removed.

Trunk session
-------------

The first global route stage at the repaired RTL stopped in the trunk session::

    [ERROR ODB-0372] Attempt to disconnect iterm delaybuf_21_clk/Y of dont_touch net delaynet_21_clk

The tree builder had put ``delaybuf_21_clk`` in front of a trunk cell, whose input net carries ``dont_touch``, and the
step that takes late delay buffers out tried to remove it. The trunk is balanced before that step, so a buffer whose
output net carries ``dont_touch`` now stays (``flow/clock_balance.tcl``, commit 10c06f9). That file is also among the
tile's clock tree inputs, but the changed step runs only in the top's trunk session (``flow/trunk_balance.tcl``, which
the tile does not run), so the tile's stamps were written for the new content and its clock tree, global route and
later stages were not run again. The top's clock tree stage ran again, with the same figures.

Results
-------

.. image:: top-r17-place.png
   :alt: vbp_top placed in top run 17, cells coloured by unit, with the tiles and SRAMs in grey


The tile came out as tile run 12 and release 1.0's tile: the final stream and parasitics have the sizes of release 1.0's
``vbp_tile.gds`` and ``vbp_tile_*.spef`` (33,748,506 and 36,639,800 bytes), and sign-off gives the same figures.

.. list-table:: Tile, sign-off (``signoff run signoff/vbp_tile.toml``, out ``build/signoff/tile_r17``)
   :header-rows: 1

   * - Figure
     - Release 1.0 (tile run 12)
     - Top run 17
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, SS
     - +38.7 ps
     - +38.7 ps
   * - Hold, FF
     - +6.7 ps
     - +6.7 ps
   * - Cells, power
     - 24,881, 5.54 mW
     - 24,881, 5.54 mW

.. list-table:: Top, the flow's own figures
   :header-rows: 1

   * - Stage
     - Top run 15 (release 1.0's flow)
     - Top run 17
   * - Clock tree: setup SS, hold FF
     - not recorded
     - +7.7 ps, -1.1 ps (4,965 hold buffers in func, none left to add in shift)
   * - Global route: setup SS, hold FF
     - -86.3 ps, +2.9 ps
     - -31.2 ps (TNS -0.181 ns), +3.0 ps, no overflow
   * - Global route stage, wall time
     - 41 minutes
     - about 23 minutes, 17 of them in the stage's own session
   * - Detailed route: violations, time (12 threads)
     - none in the 32nd iteration, 1 hour 39 minutes
     - none in the 23rd iteration, 1 hour 17 minutes (18,915 after the first, 38 after the sixth), 574,731 vias
   * - Detailed route stage: setup SS, hold FF
     - not recorded
     - -34.9 ps (TNS -0.238 ns), -0.2 ps, no antenna violation
   * - Threshold-voltage ECO, on its extraction: before
     - setup -62.0 ps, hold -5.6 ps
     - setup -5.2 ps, hold -4.7 ps
   * - Threshold-voltage ECO: after
     - setup -2.2 ps, hold -1.9 ps
     - setup 0.0 ps or better, hold -1.3 ps in func and +10.9 ps in shift (623 cells swapped: 33 and 6 slew drivers to
       SLVT, 524 cells and 60 launching registers to RVT)
   * - Timing ECO, on the same extraction, before its routing
     - setup +32.2 ps, hold +9.8 ps (+12.8 ps in shift), after routing
     - setup +28.6 ps, hold +6.2 ps in func and +10.9 ps in shift (10 hold buffers, 136 nets to route again)

Open
----

- The top's sign-off at the repaired RTL. Top run 17 had routed the top clean, passed the threshold-voltage ECO and
  was routing the timing ECO's 136 nets when this record was written; that routing, the final stage and sign-off are
  still to run.
- The threshold-voltage ECO first stopped on the list of cells that top run 9's sign-off had named for SLVT, whose
  names belong to release 1.0's placement. The list left the flow at commit 1b58dfd and is kept in ``eco/``, as used
  at commit 5c133d1; the timing ECO repairs such port paths within its setup margin.
- Flat timing with hold at SS, the flat clock tree, power ratios, the top's scan shift and the floorplan check on the
  top's final database wait for the top's final stage.
- The global route stage's sink report (``reports/5_1_grt_trunk.txt``) is written after the shift constraints are
  read, so its register arrivals take the shift mode's lockup latches at half the 10 ns period (up to 5,016 ps); the
  trunk session's own report, made before, reads the top's registers from 541.9 ps and the tiles' flops at 546.2 to
  604.7 ps. The report has no effect on the layout.
- The build's run log (``flow/backend_log.txt``) also holds the figures of a flow run that a mistyped command started
  at the beginning of the session (``make`` with its default goal, ``checks``: the tile to its views and the top through
  a global route that failed, on the working tree of that time). Every
  stage that it wrote was run again, since the content of its inputs had changed, and no figure here comes from it.
- The tile's clock tree log (``logs/4_2_cts.log``) was overwritten by the stopped second start and only holds its
  first lines; its reports are those of the stage that ran.
