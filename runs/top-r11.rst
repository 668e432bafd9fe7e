Top run 11: the trunk's rule of spacing alone, routed, and an ECO on the extracted layout
=======================================================================================

Top run 10's flow with the trunk's nets in the band under a rule of 0.048 um spacing and default width (commit 78ca23a),
from run 9's placement, on tile run 11's views. Detailed routing, the threshold-voltage ECO and the final stage ran at
commit edb5efa, whose flow is 78ca23a's up to routing.

Tree stage: as run 10 (one root buffer, 630 leaf pads, 109 hold buffers after the tree; the tree stage's code is the
same as run 10's apart from the rule).

Balancing session on global-route parasitics (late arrivals at SS, ``reports/5_1_grt_trunk.txt``): the pairs' tile pins lay
within 7.8 ps with no pads, the 16 SRAM clock buffers moved beside their pins, 6 clusters of slow clock
pins got buffers of their own, and 107 leaves got 112 buffers::

    top sinks 471.8 to 574.5 ps, tile pins 276.4 ps, tile flops 525.6 to 602.5 ps, window 80.0 ps
    0 buffers in front of the trunk's split, tile pins at 276.4 ps, top sinks aimed between 522.5 and 605.6 ps
    107 leaves moved later: 0 split from their drivers, 112 buffers in front
    top registers 522.3 to 574.5 ps, SRAM pins 522.7 to 550.5 ps, tile flops 517.6 to 602.5 ps: 84.9 ps in all

Global route stage: its full route spread the sinks to 101.8 ps, its balancing padded 9 leaves, and after repair
(574 hold buffers) and the incremental route::

    top registers 505.5 to 583.9 ps, SRAM pins 522.7 to 578.9 ps, tile flops 518.4 to 605.2 ps: 99.7 ps in all

Worst slack at global route: setup -1.3 ps (SS), hold -2.1 ps (FF); no overflow.

Detailed routing
----------------

The router converged in 12 iterations on 12 threads (103 minutes, 38.9 GB at its peak) to no violations: 19,016 after
the first iteration, 230 after the fourth, 6 after the ninth to the eleventh, none after the twelfth. The trunk's split
net kept to M4 to M6. Wire length 628,975 um, 569,616 vias.

Extracted, the flow's frame (late arrivals at SS, tiles' flops from the view's insertion range behind their pins)::

    top registers 464.8 to 542.3 ps, SRAM pins 479.9 to 528.1 ps, tile flops 469.4 to 553.4 ps: 88.6 ps in all
    tile pins 220.2 to 227.3 ps
    worst register clock slew 49.7 ps at u_llr_out/write_pointer[14] (SS)

Global route had read the same sinks within 99.7 ps, and extraction put them within 88.6 ps: unlike run 9, whose
extremes moved up to 88 ps, the balanced leaves held. The flat clock script (``scripts/clock_tree.tcl``, midway
between early and late as sign-off measures latency) gave a larger figure on the same layout, since the two frames
differ: the top's earliest register read 437.8 ps there against 464.8 ps late, the tiles' latest flop 546.0 ps against
553.4 ps.

.. list-table:: Flat clock tree at SS, top run 11 before the ECO (sign-off's parasitics of run top_r11)
   :header-rows: 1

   * - Sinks
     - Insertion (ps)
     - Spread (ps)
   * - Top flops (7,012)
     - 437.8 to 545.7
     - 107.9
   * - SRAM clock pins (16)
     - 453.6 to 498.1
     - 44.5
   * - Tile flops (8 x 2,753)
     - 475.6 to 546.0
     - 63.3 in each tile
   * - All 29,052 sinks
     - 437.8 to 546.0
     - 108.2

Sign-off of the routed top, before the ECO
------------------------------------------

The threshold-voltage ECO swapped 356 cells (19 to SLVT for setup, 337 to RVT for hold) and left 3 hold misses at FF,
all on scan connections from a flop's QN straight to the next flop's SI, which have no cell to slow. ``signoff run
signoff/vbp_top.toml --record --out build/signoff/vbp_top_r11`` (run top_r11)::

    SIGNOFF FAIL vbp_top (not signed off): 26 passed; failed: slack, clocks, electrical
    fail hold/func/FF: -0.005742 ns (at least 0), u_sequencer/element_done$_SDFF_PN0_/QN to u_llr_out/held[0][329]$_DFF_P_/SI; 3 of 15784 endpoints miss
    fail slew/func/SS: 1 pins over; worst clone_1_u_sequencer/u_op_gate.u_icg/ENA 0.3465 ns (at most 0.32)
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row vbp_top:clocks:port_skew/func/SS/clk: remove the row

Clocks failed only on its pending rows: port skew was 35.7 ps against 58.8 ps and clock slew 44.8 ps against 60 ps, so
the three clock rows left signoff/pending. Setup was +20.3 ps. DRC, LVS, IR drop, equiv and rtl passed.

The slew miss is a 187 um wire from a repair buffer (wire9182, BUFx16f) to the enable of a cloned clock gate. The flow
did not see it: OpenROAD's SPEF names cells whose own names hold a slash (``clone_1_u_sequencer/u_op_gate.u_icg``) in a
way that its own reader does not find (STA-1648 and STA-1650, 43 lines), so those nets are timed without their wires
in every stage that reads the flow's SPEF. This is open in the flow; sign-off extracts for itself.

ECO on the extracted layout
---------------------------

``flow/clock_eco.tcl`` (stage ``5_2_clock_eco``) reads the routed database and the parasitics of an extraction made in
a session of its own, pads early leaves, moves slow register clock pins onto buffers of their own, breaks wires over
150 um (``repair_design -max_wire_length 150``) and repairs hold at FF in both modes. Only the new cells are
legalized, and only nets whose pins changed lose their wires; the other nets keep their guides cleared, so that the
router's first iterations take them as fixed and route the new ones.

A first version extracted in the same session as its edits. On that database the router counted 2,127,295 violations
in its first iteration with every untouched net kept and then stopped with a segmentation fault after
"checkConnectivity break, net sin_tdata[88]", a net that the ECO had not touched; extraction rewrites the wires in
memory, as the threshold-voltage ECO had already found. A trial with all guides kept had laid track-assignment wires
for every net. Both are fixed in the stage as committed.

The window is set in the flow's frame, 72 ps, to aim the flat skew near 93 ps from the figures above.

Flat timing through both levels (``scripts/flat_timing.tcl``, sign-off's parasitics of top_r11 and of tile run 11)::

    func SS setup: worst slack 5.9 ps against a limit of 0 ps, PASS
    func FF hold: worst slack -5.7 ps against a limit of 0 ps, FAIL
    shift SS setup: worst slack 4413.1 ps against a limit of 0 ps, PASS
    shift FF hold: worst slack -5.7 ps against a limit of 0 ps, FAIL

The 16 port paths that missed setup by up to 34.7 ps in run 9 now pass (the worst, llr_tready into the LLR output's
clock-gate enable, +5.9 ps), since the top's flops and the tiles' no longer sit 55 ps apart. The hold misses are sign-off's
three.

.. list-table:: Run 9 and run 11, sign-off and flat figures
   :header-rows: 1

   * - Figure
     - Run 9 (top_r09d)
     - Run 11 (top_r11)
   * - Flat clock skew at SS
     - 159.8 ps
     - 108.2 ps
   * - Sign-off port skew
     - 60.2 ps
     - 35.7 ps
   * - Sign-off clock-pin slew at TT
     - 69.0 ps
     - 44.8 ps
   * - Sign-off setup at SS
     - +13.6 ps
     - +20.3 ps
   * - Sign-off hold at FF
     - +1.2 ps
     - -5.7 ps (3 endpoints)
   * - Flat func setup at SS
     - -34.7 ps
     - +5.9 ps
   * - Static IR drop (VDD, VSS)
     - 1.13%, 1.36%
     - 1.16%, 1.30%

The project's scripts on run 11's final layout: scan shift passes through all 16 chains and fails on a copy with two
SI connections swapped; channels 10.02 um; 19 of 44,612 standard cells are SLVT (0.0%); 97.5% of the top's flops are
behind clock gates.

The ECO stage on run 11 (window 72 ps, not committed on)
---------------------------------------------------------

The stage padded 6 leaves, broke 1 wire (``repair_design``, RSZ-0038) and added 117 hold buffers for 125 endpoints
within the 10 ps hold margin at FF; on the extracted parasitics and placement estimates the top then had no setup or
hold miss. The nets of 4,208 cells' pins were routed again (the touched nets and those of every cell within a micron of
a new cell). Detailed routing, with every other net kept as routed in its first three iterations, counted 11,874
violations after the first and 1,286 after the second, and stopped in the third with DRT-1231 (no access point) on
``u_ring/write_data[12]$_DFF_P_/D``. A run without the neighbours' nets had stopped on the same pin in the same
iteration. The stage stays off, run 11's figures above are those of the layout without it, and the pin's access is
the next thing to find.

Power ratios on run 11's final netlists (``scripts/power_ratios.py``): idle 5.7% and two lanes 31.7% of the workload's
standard-cell power, against 15% and 40%.
