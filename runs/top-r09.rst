Top run 9: a denser upper grid, leaf balancing and a balanced trunk
===================================================================

The top was built again from its floorplan on tile run 11's views (commit d59c6d5 for the flow, d439dd4 for the RTL),
with fixes for the misses of run 8 that need a new layout: the grid's via spacing and static drop, the spread of the
top's own clock tree, the slow clock edges of far registers, and slews that the router's wires left above the limit.

Grid. Run 8's V6 markers were cuts of the stacks from the M2 rails to the M7 straps, 34 nm apart against the deck's
45 nm; those stacks now have a cut pitch of 78 nm (46 nm between cuts). Run 8's drop lay at the middle of the band, where
the 16 SRAMs draw 72 of the top's 124 mW, and it was smooth over tens of microns, which points at the mesh above the
rails rather than at the rails. M8 and M9 carry no signals, so their straps went from 1.6 um at 21.6 um to 1.98 um at
7.2 um, just under the deck's 2 um width limit. A trial put the new grid on run 8's final layout and solved it with
run 8's instance powers and feed points in the same way (a study, not a sign-off figure):

.. list-table:: Static drop on run 8's layout and powers
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 8 (M8 and M9 1.6 um at 21.6 um)
     - 27.2 mV (3.88%), equal to sign-off's 3.89%
     - not solved
   * - Run 9 (1.98 um at 7.2 um)
     - 11.7 mV (1.67%)
     - 10.4 mV (1.48%)

Clock tree. In run 8 the SRAMs were clocked 50 ps before the top's flops, which put them 70 ps ahead of the tiles'
earliest flops, and the flat skew limit counts them; they now go with the flops. The tree builder had left the top's
registers spread from 441 to 594 ps behind 11 to 14 levels. After the tree, ``flow/clock_balance.tcl`` takes out
delay buffers whose whole subtree is late, pads early leaf drivers and leaf clock gates with BUFx4 cells (a first
pass for half the gap, a second at the measured step), and moves registers whose clock edge is slower than 50 ps in
the estimate onto a buffer of their own beside them, within 15 um. The tree builder's dummy loads (CKINV cells that
drive nothing) hid many leaves from the padding in a first trial.

.. list-table:: The top's registers at SS on placement estimates (``build/vbp_top/4_cts.odb``, own query)
   :header-rows: 1

   * - Tree
     - Earliest
     - Latest
     - Spread
   * - Run 8, tree builder and root delay
     - 441 ps
     - 594 ps
     - 153 ps
   * - Run 9, first trial (dummy loads not recognised)
     - 447.7 ps
     - 571.5 ps
     - 123.8 ps
   * - Run 9, after balancing and repair
     - 481.5 ps
     - 552.2 ps
     - 70.7 ps

Balancing added 386 buffers in front of leaves (53 in the second pass) and 24 buffers for 131 slow clock pins, such as
the lockup latches at the tiles' edges and the pointers of the LLR output, which run 8's ungated tree reached over
long leaf nets (up to 161.8 ps at TT). The root delay now stops short of the tiles' mean (one buffer instead of two),
since early leaves can be padded and late ones cannot.

Trunk. Run 8's tile clock pins spread over 31 ps after extraction, with the west half later, against 16 ps in the
placement estimate. ``flow/trunk_balance.tcl`` now routes the design globally in a session of its own, measures the
pins on those parasitics and puts BUFx4 cells in front of the early pair buffers; the global-route stage then starts
from that database. (Inserting them inside the global-route session and routing again made repair stop with EST-0104,
inconsistent parasitics state.) ::

    tile_clock_pair_0: tile pins at a mean of 270.7 ps, 4.1 ps before the latest pair, 0 buffers in front
    tile_clock_pair_1: tile pins at a mean of 274.8 ps, 0.0 ps before the latest pair, 0 buffers in front
    tile_clock_pair_2: tile pins at a mean of 224.6 ps, 50.2 ps before the latest pair, 2 buffers in front
    tile_clock_pair_3: tile pins at a mean of 223.4 ps, 51.4 ps before the latest pair, 2 buffers in front

A first trial at 18 ps a buffer put three buffers in front of each east pair and left the east pins 40 ps late
(311 against 270 ps), so the step is 29 ps. After repair the pins lay at 290.2 to 308.5 ps (west 304.4 to 308.5, east
290.2 to 291.9) on global-route parasitics.

Repair. Repair keeps a 25% slew margin at both stages and breaks wires over 150 um after the tree, for run 8's 18 slew
misses after extraction (lockup latches driving 120 to 290 um of scan connection between tiles).

Routing. Global routing ended with no overflow after 9 extra iterations, 724,602 um of wire, and repair left setup at
+0.3 ps and hold at +6.2 ps on its parasitics (182 buffers for slew, 9 for hold). Detailed routing on 12 threads took
100 minutes and ended with no violation::

    18646 3733 3230 216 47 29 27 27 3 3 3 1 1 1 1 1 1 1 0

After the first iteration the violations were end-of-line keep-outs (4,725 on M2), shorts (1,892 on M3) and metal
spacing, as in run 8. The threshold-voltage ECO found no setup or slew miss on the extracted layout in its own timing,
and made 361 cells RVT for hold in func and 5 in shift (366 swaps).

Sign-off (``signoff run signoff/vbp_top.toml --record``, run top_r09a, on that layout)::

    SIGNOFF FAIL vbp_top (not signed off): 21 passed; failed: crossings, ir, drc, slack, electrical; open: equiv, rtl, clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Run 8
     - Run 9 (top_r09a)
   * - Static drop, VDD and VSS
     - 3.89% and 3.78%
     - 1.13% and 1.36% (7.9 and 9.5 mV), pass
   * - DRC
     - 31,766 V6.S.1-2-3 markers
     - none in the judged rules, pass
   * - Slew, SS and TT
     - 18 and 5 pins over 320 ps
     - none over, pass
   * - Clock slew at TT
     - 161.8 ps, 52 of 7,046 pins over 60 ps
     - 69.0 ps at scan_lockup_20/CLK, 2 pins over
   * - Port skew at SS
     - 69.7 ps against 58.8 ps
     - 60.2 ps, 6 of 975 port registers over
   * - Setup at SS (func) and hold at FF
     - +21.6 ps and +3.2 ps
     - -3.2 ps (2 endpoints) and +1.2 ps
   * - Power, workload
     - 124.3 mW
     - 124.5 mW

ir, drc and electrical failed only on their rows in signoff/pending, under which nothing failed any more; the rows
are gone. crossings failed because the ring_clk scan chain now ends on ring_out_data[2] and not on bit 7; its
``[[crossing]]`` entry names the whole bus, and ``--only crossings`` then passes (7 of 7). The setup miss is a port
path, ``llr_tready`` through an input buffer and an OR2 that the ECO had made RVT for the 45 ps hold margin of port
paths, into the enable of LLR store 11's clock gate: sign-off measures the port's budget from a padded leaf register
at 510.6 ps, while the gate's clock pin is at 471.4 ps. The ECO now keeps 30 ps of setup on paths from input ports
(``VT_PORT_SETUP_MARGIN``, commit 7cd9ca3). With 10 ps it found no such path in the flow's own timing; with 30 ps it
swapped 8 cells to SLVT and took 4 RVT cells back, and the layout went through fill and GDS again (run top_r09b).

Project scripts on top_r09a's netlists with sign-off's parasitics (``make flat-timing clock-tree``)::

    func SS setup: worst slack -51.5 ps against a limit of 0 ps, FAIL
    func FF hold: worst slack 1.2 ps against a limit of 0 ps, PASS
    shift SS setup: worst slack 4467.7 ps against a limit of 0 ps, PASS
    shift FF hold: worst slack 1.2 ps against a limit of 0 ps, PASS
    SS clk SRAM pins: 16 sinks, insertion 426.1 to 503.3 ps, mean 463.7 ps, spread 77.2 ps
    SS clk top flops: 7012 sinks, insertion 418.6 to 539.4 ps, mean 478.8 ps, spread 120.8 ps
    SS clk u_tile0 flops: 2753 sinks, insertion 501.2 to 564.5 ps, mean 525.9 ps, spread 63.3 ps
    SS clk u_tile3 flops: 2753 sinks, insertion 515.2 to 578.4 ps, mean 539.9 ps, spread 63.3 ps
    SS clk all sinks: 29052 sinks, insertion 418.6 to 578.4 ps, mean 520.6 ps, skew 159.8 ps
    SS clk insertion 578.4 ps against a limit of 595 ps, PASS
    SS clk skew 159.8 ps against a limit of 100 ps, FAIL

The tiles' means now lie within 14 ps of each other (run 8: 31.5 ps), and the top's flops within 121 ps (run 8:
190 ps), but the trunk's buffers, which delay the early pairs rather than speed the late ones, put the tiles' flops
55 ps after the top's. The tree stage had aimed the top at the tiles' mean on placement estimates (pins at 239 ps),
and on routed parasitics the pins came out at 290 to 308 ps. Flat timing measures the ports' budgets from a register
at the mean of all sinks, which is now a tile flop, so 23 port paths of the top (``llr_tready`` into the LLR store's
clock gates, ``sin_tvalid`` into ``sin_tready``) miss by up to 51.5 ps there, while sign-off, which takes the top's
own mean, finds only the 3.2 ps above. The next build should aim the top's tree at the tiles' routed arrival, with the
trunk balanced before the top's leaves are padded.

Sign-off on the layout after the second ECO pass (``signoff run signoff/vbp_top.toml --record --out
build/signoff/vbp_top_r09b``, run top_r09b)::

    SIGNOFF FAIL vbp_top (not signed off): 25 passed; failed: slack; open: equiv, rtl, clocks
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.003352 ns (at least 0), llr_tready to u_llr_out/g_store[11].u_gate.u_icg/ENA;
            1 of 15803 endpoints miss, by 0.003352 ns in all

IR drop (1.13% and 1.36%), DRC, LVS, routing, electrical and crossings pass. The second pass did not reach the failing
path: its cells were untouched, since the flow's own timing, with its own reference register for the port, puts the
path more than 30 ps inside. Hold at FF is +1.2 ps in both modes.

Third pass. The ECO now reads a committed list of cells that sign-off's timing names (``flow/vbp_top_vt_listed.txt``):
the path's last three cells (an AO32, the BUFx4 that drives 40 loads and a NOR2) go to SLVT before the other swaps, so
that the hold pass leaves them alone. Its report::

    listed: u_llr_out/_17588_ to SLVT
    listed: u_llr_out/place5703 to SLVT
    listed: u_llr_out/_17611_ to SLVT
    hold in func: 0 SLVT swaps taken back, 133 endpoints under the margin and 201 port paths under 45 ps, 361 cells
    to RVT, 3 of them back for setup
    hold in shift: 0 SLVT swaps taken back, 0 endpoints under the margin and 6 port paths under 45 ps, 9 cells to RVT

The layout went through fill and GDS again, and a sign-off run on it (top_r09c, stopped after its slack check) found
no setup or hold miss; it failed slack only on the setup row of signoff/pending, under which nothing failed, so the row
left the list and the run was made again as top_r09d (below).

Sign-off of the third pass (``signoff run signoff/vbp_top.toml --record --out build/signoff/vbp_top_r09d``, run
top_r09d, commit 96bf86f)::

    SIGNOFF OPEN vbp_top (not signed off): 26 passed; open: equiv, rtl, clocks
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1291 % (at most 2.5), 7.9 mV at u_arbiter/g_bank[11].u_bank/place5434
            drop/VSS: 1.3599 % (at most 2.5), 9.52 mV at delaybuf_16_clk
    OPEN  clocks       13 of 16 items passed
            port_skew/func/SS/clk: 0.060229 ns (at most 0.0588), u_sample_in/write_pointer[0]$_SDFF_PN0_/CLK at 0.4186
            slew/func/TT: 69.043 ps (at most 60), scan_lockup_20/CLK; 2 of 7046 pins over

Setup is +13.6 ps at SS (``llr_tready`` into the sequencer's track gate) and hold +1.2 ps at FF, in both modes. Every
check that fails is on signoff/pending: the two clock items above and the tool rows of equiv and rtl. The project's
scripts on top_r09d's netlists and on the final databases: flat func setup -34.7 ps on 16 port paths (hold +1.2 ps,
shift passes), top scan shift passes through all 16 chains and fails on the copy with two SI connections swapped,
SLVT share 0.0% (11 of 44,073 cells), flops behind clock gates 97.5%, channels 10.02 um, and the power ratios idle
5.6% and two lanes 31.6% of full load (``make power-ratios`` on the final netlists of the third pass). The scan shift
ran on the second pass's netlist, which differs from the third in the flavour of three cells.

The flat clock figures on top_r09d's netlists and parasitics are those of top_r09a above (insertion 418.6 to
578.4 ps, skew 159.8 ps at SS), since no clock cell changed after that. The top's tree was aimed at the
tiles' arrival on placement estimates, before the trunk's buffers moved the tiles 55 ps later; that, and the clock
slew of the two lockup latches, are for the next build of the top.

.. image:: top-r09-route.png
   :width: 480

Equivalence with the tiles' scan inputs held
--------------------------------------------

The equiv and rtl items on signoff/pending were all on the tiles' 30 scan inputs that the top's scan stitching
rewires after placement: equiv:macros and rtl:macros directly, and rtl:outputs and rtl:registers because, with those
inputs driven from the top's flops in the final netlist and from the scan ports in the RTL, the check stopped pairing
the registers that synthesis had merged. Inside a tile a scan input reaches only the scan input of its chain's first
flop, which the tile's scan_en (the top's, held at 0 in functional mode) leaves unselected. The top's [[inserted]]
entry now holds "u_tile*/scan_in*" at 0 with scan_en and test_mode, and both checks pass on top run 9's final
layout (``signoff run signoff/vbp_top.toml --only equiv,rtl --out build/signoff/vbp_top_r09e``, run top_r09e)::

    PASS  equiv        6 of 6 items passed, 48 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 95 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile*/scan_in* = 0

The four rows (equiv:macros, rtl:macros, rtl:outputs, rtl:registers) left signoff/pending. The RTL is unchanged.
