Top run 8: SRAM clocks on their own buffers, routed to GDS
==========================================================

The top was built from a clean build folder on tile run 11's views (commits c0ff7a9 for the flow, d439dd4 for the RTL),
with three changes from run 7, each from what run 7 and a trial showed. The trial placed the top and built its tree
on views of tile run 11 written from its clock-tree database, in a build folder of its own, and its figures are
estimates.

SRAM clocks. In run 7 each SRAM clock pin hung straight on the ungated net of its nearest clock gate. The SRAM's clock
pin loads 25 fF, about as much as a leaf net's 20 flops together, and the trial found four SRAMs on one net of the top's
``clk_regs`` tree, which slowed that net's stage by 113 ps and put the configuration unit's flops at 693 ps, about
140 ps after the top flops' mean. Each SRAM now gets a BUFx4 of its own beside an ungated net of the tree, chosen by the net's
arrival plus 1.5 ps a um of wire, with two rounds of moves for an SRAM that lands more than 15 ps late. The SRAMs are
also clocked 50 ps before the top flops' mean (``SRAM_CLOCK_LEAD``), since their inputs need 50 ps of hold at every
corner and come from the arbiter's slot registers through a few gates.

Placement is routability-driven, since run 6's global routing needed 22 extra iterations to clear its overflow, and
the router writes its violation report after every iteration. Global routing and its repair are now a stage of their
own (``5_1_grt.odb``), so routing restarts from it.

.. list-table:: Clock tree at SS, placement estimate (reports/4_cts_macro_clocks.txt)
   :header-rows: 1

   * - Sinks
     - Run 7
     - Run 8
   * - Tile clock pins (trunk)
     - 237.9 to 253.9 ps
     - 238.0 to 254.3 ps, mean 241.2 ps
   * - Top flops' mean, after the root buffers
     - 544.0 ps (3 buffers)
     - 544.0 ps (2 buffers)
   * - SRAM clock pins
     - 530.3 to 620.5 ps, target 544 ps
     - 473.0 to 506.1 ps, target 494.0 ps
   * - SRAM padding buffers
     - 18
     - 9, after 16 own buffers

The hold buffers of the tree stage (4,372) are mostly on scan paths: in the trial, of the loads at the ends of its
4,843 hold buffers' chains, 4,270 were a flop's SI pin and 419 a D pin. Shift-mode hold on the chains between neighbouring flops of
different branches, with the 10 ps margin, needs about one HB4 a link.

Global routing ended with no overflow after 9 extra iterations (22 in run 6), M4 at 28% the busiest layer, 715,857 um of
wire. Repair at global route left setup at -17.7 ps on the ``sin_tvalid`` port path and hold at -10.0 ps at FF on
``opq_data`` inputs into the sequencer's queue, in the flow's own timing after the functional SDC had been read a
second time in the session. ``read_sdc`` adds to what is read, and an input delay against a reference register can't
be replaced, so the ports then carry both reads' budgets; the repair itself had ended at +10.0 ps.

Detailed routing on 12 threads converged where run 6's did not::

    [INFO DRT-0199]   Number of violations = 18216.
    [INFO DRT-0199]   Number of violations = 2834.
    [INFO DRT-0199]   Number of violations = 2142.
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 24.

After the first iteration the violations were end-of-line keep-outs (1,336), metal spacing (603), end-of-line spacing
(296), shorts (217) and cut spacing (167), most of them at the band's edges in front of the middle tiles' pins. The
24 that stayed after the sixth iteration were M3 spacing to the supply via stacks (17), shorts (4) and end-of-line
keep-outs (3); the stubborn-tile iterations cleared them, the last at the 60th.

Detailed routing took 89 minutes on 12 threads and ended with no violation. Its timing on global-route parasitics was
setup -63.8 ps at SS, on the ``sin_tvalid`` port paths, and hold +10.0 ps at FF.

Final stage, extracted, before any ECO (the flow's own timing, both corners in one session)::

    ss setup wns -81.3 ps tns -342.9 ps
    ff hold wns 0.0 ps, worst slack 3.2 ps
    56 pins over the 320 ps slew limit, worst scan_lockup_16/Q at 434 ps

The late paths were port paths from ``sin_tvalid`` and ``llr_tready``, which met an input budget measured from a
register near the mean clock arrival with a capture flop 130 ps earlier, and the arbiter's slot registers into the
SRAMs of banks 12 and 13 (-54.1 ps), of which the 50 ps SRAM lead accounts for 50 ps. A run of ``signoff run`` on this
layout (run top_r08, stopped after 25 checks, since the layout was to change) failed slack, electrical, clocks, IR
drop, LVS, crossings, structure, equiv and rtl; the fixes and what remains follow.

Threshold-voltage ECO (``flow/vt_eco.tcl``, stage ``5_3_vt_eco``). A trial of the usual ECO on the routed tile, which
repairs and then routes the touched nets again, started routing every net of the tile from the start (236,369 markers
at 30% of the first iteration), so it was stopped and dropped. ASAP7's SLVT and
RVT cells share the LVT cells' footprints and pins, so the ECO swaps flavours on the routed database and changes no
wire: cells on the data part of each path that misses setup at SS, and the drivers of pins over the slew limit, become
SLVT; cells on paths short of the 10 ps hold margin at FF, and of 45 ps on paths from input ports, become RVT; and a
swap that then breaks the other check goes back. Clock cells, clock gates, flops and latches keep their flavour::

    before: ss setup wns -81.3 ps tns -342.9 ps, ff hold wns 0.0 ps tns 0.0 ps
    setup round 1: 15 failing endpoints, 83 cells swapped; ss setup wns -2.2 ps tns -2.2 ps
    slew: 28 drivers swapped
    hold in func: 78 endpoints under the margin and 291 port paths under 45 ps, 198 cells to RVT, 0 of them back for setup
    hold in shift: 20 port paths under 45 ps, 43 cells to RVT, 0 of them back for setup
    swapped: 352 cells, by reason (setup 83 slew 28 hold 241); setup and slew to SLVT, hold to RVT

The margin on port paths was 25 ps in a first pass of the ECO (164 swaps), after which sign-off's FF corner still
missed hold by 2.1 ps on ``opq_data`` inputs (61 endpoints): sign-off times each corner alone and measures the ports'
budgets from another register than the flow's two-corner session, so the margin went to 45 ps. The ECO's session
extracts parasitics, which drops the router's patches from the database in memory, and the first database written
from it gave sign-off's routing check 22,036 M2 min-area and 6,137 corner-spacing markers; the swaps are now applied to
the routed database in a session of their own (``flow/vt_swap.tcl``).

After fill and extraction the flow's own timing gives setup -17.9 ps at SS (``llr_tready`` into the LLR store,
-53.6 ps in all) and hold +3.2 ps at FF, with 18 pins over the slew limit, the worst the two lockup latches that drive a
long scan connection between tiles (434 and 383 ps). Sign-off, which times each corner alone, finds no setup or hold
miss (below). SLVT cells are 0.3% of the top's cells.

The GDS stream of run 8 carried every standard cell of the tile twice: the tile's stream was read into cells that the
kit's stream had already filled, and KLayout adds to an existing cell by default. Sign-off's LVS found the tile "not
drawn as in its library". The stream now replaces a cell of the same name, and the top's own via cells are renamed
first, since the tile's stream has a via cell of the same name (VIA45_1_2_58_58) with another M4 shape.

Sign-off configuration, from run top_r08: ``sin_tlast`` is listed as an unread input (the Interface says the beat count
ends a stream); the core reset's synchronous clear of the write-request synchronizer is listed under ``gated_by``; and
the ring chain's scan output (``scan_out[0]``, from a ``ring_clk`` flop, budgeted on ``clk``) is a crossing of scheme
``other``, since it carries data only in shift mode.

Sign-off (``signoff run signoff/vbp_top.toml --record``, run top_r08d, on the layout above) gives::

    SIGNOFF FAIL vbp_top (not signed off): 23 passed; failed: equiv, rtl, ir, drc, clocks, electrical

It passes lock, placement, size, design, structure, grid, crossings, parasitics, slack (42 of 42 items: setup +21.6 ps
at SS and hold +3.2 ps at FF, in both modes at every corner), corners, coverage, macros, LVS, bench, power (124.3 mW on
the workload), constrained, exceptions, SDC, routing, gatesim, mutants, levels and goals. It fails::

    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 31766 of 'Min. spacing between V6 : 45nm' at (207.13, 97.20) in vbp_top, ...

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 18 pins over; worst scan_lockup_16/Q 0.434 ns (at most 0.32), scan_lockup_24/Q 0.3831 ns
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.06973 ns (at most 0.0588), u_sequencer/entry[14][4]$_DFFE_PP_/CLK at 0.4179, mean 0.4876
            fail slew/func/TT: 161.82 ps (at most 60), scan_lockup_10/CLK; 52 of 7046 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.8853 % (at most 2.5), 27.2 mV at u_arbiter/g_bank[12].u_bank/place5397 (194.238, 122.85)
            fail drop/VSS: 3.7777 % (at most 2.5), 26.4 mV at u_arbiter/g_bank[11].u_bank/place5437 (194.778, 123.12)
    FAIL  equiv        5 of 6 items passed
            fail macros: 30 of 1808 macro inputs differ from the synthesised netlist: u_tile7/scan_in[1], ...
    FAIL  rtl          3 of 6 items passed
            fail outputs: 8 of 166 outputs differ from the RTL: llr_tkeep[1], llr_tkeep[3], ...
            fail registers: 36 of 6946 registers' next states differ from the RTL: u_sequencer.lane_tail[0], ...
            fail macros: 30 of 1808 macro inputs differ from the RTL: u_tile7/scan_in[1], ...

The V6 markers lie in the grid's via stacks from the M2 rails to the M7 straps, whose ``add_pdn_connect`` has no cut
pitch; widening it rebuilds the top from its floorplan. The figures of this run are in runs/signoff.csv. Each miss
stands in signoff/pending with its figure; the rows were written after this run, which is why its verdict is FAIL and
not OPEN. The two macro items are tool rows: the 30 inputs are the tiles'
scan inputs, which scan stitching connects after placement, and ``[[inserted]]`` takes only the design's ports. The
causes of the unmatched ``llr_tkeep`` bits and sequencer registers in the proof against the RTL were not found; the bench
and gatesim pass on the same netlist.

The project's scripts on the final netlists, with sign-off's parasitics for both levels (``make flat-timing
clock-tree``, ``make top-scan-shift``, ``make checks``)::

    func SS setup: worst slack 14.5 ps against a limit of 0 ps, PASS
    func FF hold: worst slack 1.3 ps against a limit of 0 ps, PASS
    shift SS setup: worst slack 4325.0 ps against a limit of 0 ps, PASS
    shift FF hold: worst slack 1.3 ps against a limit of 0 ps, PASS
    SS clk SRAM pins: 16 sinks, insertion 379.5 to 446.5 ps, mean 416.4 ps, spread 67.0 ps
    SS clk top flops: 7012 sinks, insertion 379.5 to 569.9 ps, mean 487.5 ps, spread 190.5 ps
    SS clk u_tile0 flops: 2753 sinks, insertion 478.9 to 542.2 ps, mean 503.7 ps, spread 63.3 ps
    SS clk insertion 569.9 ps against a limit of 595 ps, PASS
    SS clk skew 190.5 ps against a limit of 100 ps, FAIL
    scan: PASS (16 chains on the final netlist; the copy with two SI connections swapped fails)
    vbp_top: SLVT share 0.3% (limit at most 25%) PASS
    vbp_top: channels between tiles at most 10.02 um (limit at most 12 um) PASS

``make timing-faults`` on the same inputs: the flat timing script fails on a period cut to 500 ps, the clock script on
a tile whose clock buffers became delay cells, and both stop on parasitics that miss nets and on a missing file.

The flat skew is the top's own tree: its flops spread from 379.5 to 569.9 ps, against 63 ps inside each tile. The
power ratios were not measured: Verilator stops with an internal error when ``scripts/power_ratios.py`` builds the
bench around the final netlists (signoff/pending).

.. image:: top-r08-route.png
   :width: 480
