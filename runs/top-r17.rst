Top run 17: the repaired ring node, constraints and flow from a clean build
==========================================================================

The build folder of release 1.0 went with its machine, so ``make -j2 signoff`` ran again from an empty build folder,
at the commits that repair the ring node (79fa2d3), budget the ends of scan chain 0 against ``ring_clk`` (1155567),
repair shift hold with the shift constraints alone (2a652b4) and keep the top's late delay buffers that drive the trunk
(10c06f9, below). The tile's stages ran with the content of commit 2a652b4, the top's floorplan and placement with
that of 5df63f2, the top's clock tree through detailed routing with that of 10c06f9, its threshold-voltage ECO with
that of 1b58dfd, and its timing ECO, final stage and sign-off with that of 5522162. The timing ECO was first started
at 1b58dfd and stopped with the session before its routing ended; it ran again to its end at that commit, then at
246ed8d and at 5522162 (below). A final stage that ran on the database of 246ed8d was stopped and its outputs deleted,
since a second start of ``make`` had begun to write the same files; every figure here comes from the final stage and
sign-off at 5522162.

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

Timing ECO routing
------------------

The timing ECO (``5_4_timing_eco``) repaired hold with 10 buffers and routed the 136 nets that it changed again. The
router's first attempt stopped in its first iteration on DRT-1231 at ``u_llr_out/held[0][206]$_DFF_P_/SE``, a cell that
the ECO had not touched, with 395 violations counted at that moment; the stage destroyed the wires of that cell's four
nets and started the router again in the same session. That second attempt counted 1,315, 1,074, 1,053, 402 and then
395 violations in every iteration to the last: the six iterations of the stage's bound at the time, and 30 in a rerun
of the stage at commit 246ed8d, where the 25 iterations after the fifth took no time at all. The count is the one at
which the first attempt stopped. The report lists 35 shorts among them; at each short that names two nets found in the
database, one of the two has no wire at the spot (a script on the stage's database, not kept), and no signal net is
left without wires. The markers are taken as left from the first attempt, and the layout went to the final stage and
sign-off's decks, which judge it. The 30-iteration rerun repeated the first to the figure, and its database came out byte for byte as
the 6-iteration run's: the final stage's stamp, which hashes it, did not change.

First sign-off and the slew repair
----------------------------------

The final stage and ``make signoff`` then ran on that layout. The tile gave SIGNOFF PASS (28 checks) again. The top
gave SIGNOFF FAIL with 28 checks passed, on two: ``record``, whose figures moved with the repairs (262 excepted
endpoints against the 236 recorded, since chain 0's ports are now timed on ``ring_clk``, and 619,520 um of wire against
633,050), and ``electrical``, with four pins over the 320 ps slew limit in both modes at every corner::

    u_arbiter/g_return[7].u_return/_574_/B1    0.320000    0.328602   -0.008602 (VIOLATED)

The four are inputs of AO22 cells in four of the eight return units, on one net that a BUFx24 drives from 90 to 118 um
away (``u_arbiter/wire15552``, a buffer of the global route stage's wire repair). The threshold-voltage ECO had already
taken that driver to SLVT, which left the pins at 331 ps on its extraction: the slew is the wire's. The timing ECO
(commit 5522162) now splits such a net after its setup and hold repairs: a buffer halfway between the driver and the
pins over the limit takes every load beyond that point. Here one BUFx12f at (178.4, 109.6) um takes all eight loads.
The stage ran again from the threshold-voltage ECO's database, with the same setup and hold repairs as before, and
routed 142 nets again. The router's first attempt again stopped on DRT-1231 at the same pin, this time with 621
violations counted, and the second attempt ended every iteration from the fifth with those 621. All 141 shorts among
them name two signal nets of which one has no wire at the spot, by the same script on the stage's database.

Results
-------

.. image:: top-r17-place.png
   :alt: vbp_top placed in top run 17, cells coloured by unit, with the tiles and SRAMs in grey

.. image:: top-r17-route.png
   :alt: vbp_top routed in top run 17, cells coloured by unit, with the tiles and SRAMs in grey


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
     - setup +28.6 ps, hold +6.2 ps in func and +10.9 ps in shift (10 hold buffers); at commit 5522162 also one
       slew buffer, 142 nets routed again
   * - Final stage (fill, extraction): setup SS, hold FF
     - not recorded
     - +28.3 ps, +6.1 ps, 87,572 fill cells, design area 64,572 um² (70%)

.. list-table:: Top, sign-off and the project's scripts at commit 5522162 (``make -j2 signoff``)
   :header-rows: 1

   * - Figure
     - Release 1.0 (top run 16)
     - Top run 17
   * - Verdict in ``make signoff``
     - SIGNOFF OPEN on ``record`` alone, then PASS once the record was written again
     - SIGNOFF FAIL on ``record`` alone (262 excepted endpoints against 236, 619,459 um of wire against 633,051);
       then SIGNOFF PASS, 29 checks, under ``--record`` (out ``build/signoff/top_r17_record``, commit aa4b450 holds
       the record), and SIGNOFF PASS, 30 checks, in a plain run after it (out ``build/signoff/top_r17_plain``)
   * - Setup, SS / TT / FF
     - +32.0 / +176.8 / +247.8 ps
     - +28.3 / +175.4 / +248.6 ps
   * - Hold, SS / TT / FF
     - +8.5 / +11.2 / +9.7 ps
     - +27.5 / +16.5 / +6.1 ps
   * - Slew, worst
     - under the limit
     - 318.1 ps at FF against 320 ps (``u_arbiter/_5874_/A1``), after the slew split
   * - IR drop, VDD / VSS
     - 1.25% / 1.29%
     - 2.18% / 1.79% (worst point at ``delaybuf_21_clk``), limit 2.5%
   * - DRC, LVS, routing
     - clean
     - clean: 258 rules, no short, no open among 46,935 signal nets
   * - Power, workload at TT
     - 125.2 mW
     - 125.1 mW
   * - Cells' area (sign-off), wire
     - 7,002.7 um², 633,051 um
     - 6,953.2 um², 619,459 um
   * - Flat timing: func setup SS, hold SS, hold FF
     - +28.7 ps, not run, +6.7 ps
     - +14.1 ps, +24.2 ps, +5.5 ps (the same in shift; shift setup +4,482.2 ps)
   * - Clock tree through both levels, SS
     - 474.4 to 549.0 ps, skew 74.6 ps
     - 465.8 to 535.7 ps, skew 69.9 ps (FF 274.7 to 343.8 ps, skew 69.1 ps; TT 344.6 to 413.4 ps, skew 68.7 ps)
   * - Scan shift
     - every chain of both levels
     - every chain of both levels (top: 16 chains of 45 to 2,065 flops); fails with two SI connections swapped
   * - Power ratios at SS (``make power-ratios``)
     - idle 13.2%, two lanes 37.6% of 48.84 mW
     - idle 13.2%, two lanes 37.6% of 48.75 mW
   * - ``make checks``
     - every check passes
     - every check passes: gated flops 99.9% and 97.5%, SLVT 0.0% and 0.1% (39 of 46,124 cells), channels at most
       10.02 um, tile utilization 58.3%, and the floorplan and scan check on the tile and on the top's placed and
       final databases
   * - Reset simulation, latencies
     - pass
     - pass: 134 core cycles, no unknown control output; gather latency 6, replay 1

``make handoff`` then wrote the 22 hand-off views from this build at commit 4f25f67, and every read-back passed.
Read back by OpenSTA, the top's constraints give the flow's worst figures to within 0.02 ps (func setup +28.30 ps at
SS, hold +6.12 ps at FF; shift setup +4,518.80 ps, hold +10.95 ps). The top's abstract is byte for byte release 1.0's.

At commit e0de0e6 the power measurement ran again on this build's final netlists and parasitics, from a clean tree
(``make build/power/SS/power_ratios.log build/power/TT/power_ratios.log POWER_FINAL=/var/cache/vbp-main``, the build
folder named by its absolute path so that no stage rule applies). The simulation gave the same activity files as in
``make signoff`` (SHA-1 d0da74eb8c2ba4a7, 827618ad8d3ffcd0 and 02b27660bd356b27) and the same ratios at SS, idle 13.2%
and two lanes 37.6% of 48.75 mW; at TT they are 6.0% and 32.4% of 56.32 mW. ``make power-doc POWER_RUN=top-r17
POWER_COMMIT=5522162`` wrote the power summary from those reports. The pin table was written again from this build's
abstract with the run named as top run 17; only its run name changed.

Open
----

``signoff/pending`` is empty after this run. What stays open:

- The threshold-voltage ECO first stopped on the list of cells that top run 9's sign-off had named for SLVT, whose
  names belong to release 1.0's placement. The list left the flow at commit 1b58dfd and is kept in ``eco/``, as used
  at commit 5c133d1; the timing ECO repairs such port paths within its setup margin.
- The timing ECO's second routing attempt after DRT-1231 keeps the first attempt's markers, so the stage's own
  violation report (``reports/5_4_route_drc.rpt``) lists 621 markers, the first attempt's count; none of its 141
  shorts is in the layout (above), and the other markers were not checked one by one. The stage
  would need to route again in a new session to give a report of its own result.
- The top's IR drop rose from 1.25% to 2.18% on VDD, with its worst point at ``delaybuf_21_clk``, the buffer that
  commit 10c06f9 keeps; the cause has not been traced.
- Sign-off's mutants check at the top passes with 27 of 30 caught (90%, bar 85%), and one of its three survivors is
  new with the repaired ring node: ``rtl/vbp_ring.sv`` line 82, ``u_ring.rst_n`` stuck at 0 as the condition of the
  reset branch, in the logic of ``u_ring.dropped``. It has not been analysed, and no test catches it. The same three
  survivors came out of CI's mutants run at ef9f95d.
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
