Top run 14: the extremes of the top's tree, and the clean run
==============================================================

Top run 12's flat clock skew was 100.0 ps at SS. A session on its final netlists with sign-off's parasitics
(``scripts/clock_tree.tcl`` with each register's group and edge written out) splits the top's 7,012 register clock
pins by edge:

.. list-table:: Top run 12, the top's registers (SS, midway arrivals, sign-off's parasitics)
   :header-rows: 1

   * - Registers
     - Edge
     - Arrivals
   * - flops (6,981)
     - rising
     - 446.4 to 503.4 ps (1st percentile 455.6, median 476.4, 99th percentile 498.0)
   * - lockup latches (31)
     - falling
     - 493.0 to 541.5 ps, 20 of them after 510 ps

The latches open on the falling edge, which reaches them about 35 ps after the rising edge (their rising edges lie at
451 to 504 ps, among the flops'). So the latches alone stretch the top's registers from 57 ps to 95 ps, and with the
tiles' flops at 474.1 to 546.4 ps no shift of the whole top tree brings the flat skew under about 95 ps. Without the
latches, the top's flops would fit inside the rebuilt tile's 34 ps window with room to spare.

A full global route of run 13's balanced tree (its balancing session's database, routed as the global route stage
routes it) gives the other extreme. The top's registers, late arrivals at SS on global-route parasitics::

    6,996 registers: 562.3 ps, 1st percentile 566.9, median 593.5, 95th percentile 615.4, 99th 636.8, latest 652.6 ps
    tile flops 567.2 to 616.0 ps

The latest are the read-bank registers behind the arbiter's return gates (``u_arbiter/g_return[1]``, ``[2]``, ``[4]``
and ``[7]``, 650.6 to 652.6 ps). Three of them sit behind leaf pads that the tree builder's stage added on placement
estimates, and the gate of ``g_return[7]`` behind one of the tree builder's delay buffers
(``u_arbiter/g_return[7].u_return/delaybuf_15_clk``). The balancing procedures matched delay buffers by a name without
hierarchy, so this one was never a candidate. The 95th percentile lies on the tiles' latest flop, so the bulk of the
tree is placed, and the skew is set by about 70 registers at each end.

Changes
-------

At commit 4fa7025 (``flow/clock_balance.tcl``, ``flow/trunk_balance.tcl``):

- A lockup latch is measured on its falling edge, less the half period.
- After the trunk is padded, delay buffers (by any hierarchy) and leaf pads whose whole subtree is late against the
  registers' median by more than half their delay are taken out, two rounds, each routed and measured again.
- The root is moved by a buffer only while the latest register, latches aside, stays under the window's ceiling
  (middle plus 40 ps).
- After the leaves are padded, a lockup latch more than half a buffer after the middle moves onto a BUFx4 of its own
  beside it, hung one or two buffers higher, never across a clock gate, and never onto a net so early that it would
  land before the window.
- The balancing report lists the five earliest and five latest leaves.

A first session with these changes, on run 13's tree (commit 4fa7025 less the name fix and the climb limit), took out
8 pads, did not move the root (the return-bank leaves at 645.2 ps held it), padded 765 leaves with 1,193 buffers and
moved 17 latches. One latch then landed at 534.1 ps, two buffers up, which the climb limit now prevents::

    top registers 534.1 to 645.2 ps, SRAM pins 557.7 to 602.2 ps, tile flops 567.2 to 616.0 ps: 111.1 ps in all

Global routing
--------------

The global routes of run 13's and this run's top took 21 to 28 minutes against run 12's 10.5, in 26 extra congestion
iterations (run 12: 16). A route of the same database without those iterations (``-congestion_iterations 0
-allow_congestion``) took 15 seconds and left 11,725 congested global-route cells, 7,825 of them with no capacity at
all: they lie over the tiles (y 50 to 80 um and 165 to 200 um), where the tiles' abstract blocks M2 to M6 and only M7
runs, vertically. The nets there are the sequencer's operation broadcast (``op_step``, ``op_mode``, ``op_mask``,
``op_rd``, ``op_code`` and the like), each a BUFx16f in the band driving the same pin of two tiles 90 um apart on
the band's edge. Their first routes run inside the tiles' outline and the extra iterations move them out. The global
route stage's design-rule repair also legalized the whole placement 12 times where run 12's did once, and took about
an hour. Neither was changed in this run.

Clean run
---------

The run is the first ``make signoff`` from a clean clone and an empty build folder, made stage by stage as the commits
landed (``make tile-final tile-views``, ``make top-place``, ``make top-grt``). The tile came out identical to tile run
12 (see its record). The top's synthesis and placement ran at commit dfcdb1c (placed setup +33.1 ps, 69% of the die
with the macros), its clock tree and balancing session at commit 4fa7025. The balancing session, on global-route
parasitics (late arrivals at SS)::

    tile_clock_pair_0: tile pins at a mean of 282.2 ps, 5.3 ps before the latest pair, 0 buffers in front
    tile_clock_pair_2: tile pins at a mean of 274.8 ps, 12.8 ps before the latest pair, 0 buffers in front
    10 late delay buffers and pads taken out against the registers' median of 546.6 ps
    pass 1: the top's registers at a mean of 541.5 ps and up to 586.2 ps, the tiles' middle 571.5 ps
    pass 2: the top's registers at a mean of 567.8 ps and up to 612.5 ps, the tiles' middle 568.8 ps
    189 leaves moved later: 0 split from their drivers, 196 buffers in front
    22 latches moved up the tree on 15 buffers, aimed at 568.8 ps
    top registers 539.9 to 638.9 ps, SRAM pins 546.0 to 578.0 ps, tile flops 531.7 to 592.8 ps: 107.2 ps in all
      latest: clock_sink_drive_6, 1 registers, 638.9 to 638.9 ps
      latest: clock_sink_drive_17, 19 registers, 631.4 to 632.8 ps
      latest: clock_sink_drive_21, 11 registers, 623.7 to 624.4 ps

The root moved by one buffer, and the leaves took 196 buffers where run 13's took 1,193 without the move. The latest
registers are now those that the placed tree gave a buffer of their own for a slow clock pin (``clock_sink_drive_*``,
hung on the net above their leaf), and one latch that could not climb. Commit ff134b7 moves such leaves up the tree
as well (``lead_leaves``). The earliest tile flops are those of pairs 2 and 3, whose pins arrive 12.7 ps before
pair 1's, under the half step at which the trunk pads a pair.

The global route stage's own route (19 minutes) then read the trunk differently::

    top registers 538.4 to 641.4 ps, SRAM pins 521.9 to 617.0 ps, tile flops 554.4 to 626.0 ps: 119.4 ps in all
    top sinks 521.9 to 641.4 ps, tile pins 318.1 ps, tile flops 578.0 to 626.0 ps, window 80.0 ps
    680 leaves moved later: 0 split from their drivers, 723 buffers in front

The tile pins, at 274.8 to 287.5 ps at the end of the balancing session, read 294.5 to 318.1 ps on the stage's full
route, so the middle of the tiles' flops moved 33 ps later and nearly every leaf was padded again through the resizer.
In run 12 the two routes agreed on the tile pins within 3 ps (276.4 and 279.1 ps), and both lay about 50 ps above the
extracted arrivals (227.7 ps at u_tile5). So on this top, global-route parasitics place the trunk and the leaves to
within 30 to 50 ps only, less closely than the 100 ps limit needs, and the leaves are balanced against a trunk that
moves between two routes of the same placement. The stage legalized the whole placement 9 times (run 12's stage: twice), and it
ended after 1 hour 25 minutes with::

    top registers 550.6 to 632.7 ps, SRAM pins 552.7 to 608.4 ps, tile flops 554.4 to 625.9 ps: 82.1 ps in all
    tile pins 294.5 to 318.1 ps (u_tile3, u_tile7 earliest, u_tile0, u_tile4 latest)
    ss setup wns -86.3 ps tns -1475.4 ps, ff hold worst slack 2.9 ps

Run 12's stage had read 99.7 ps in all and 100.0 ps came out extracted, so the spread is smaller than run 12's on the
same footing, with the trunk's own 23.6 ps now its largest part. Setup is the cost: the worst paths run from the input
``llr_tready`` to the enables of the LLR output's and the sequencer's clock gates (-86.3 to -74.1 ps). The port
budget counts from the mean clock arrival of the port registers, which the root buffer and the leaf pads moved later,
while the gates' own clock pins, above the pads, moved less. Run 12 had +1.0 ps on the same path in flat timing.

The leaves disagree as much as the trunk. The arbiter's skid-lane leaves (``clkbuf_2_*__f_u_arbiter/g_skid[*].g_lane[5].lane_clk``)
were the earliest registers on the stage's route (538.4 to 542.9 ps), yet a session at commit ff134b7 on the same
tree, whose measurements repeat the clean run's up to the leaf padding, read them at 595.8 to 613.8 ps after its
incremental routes and moved them a buffer up the tree as late (``lead_leaves``). The session's incremental routes
are therefore no footing for single leaves either.

For comparison, the same stage on run 13's tree at HEAD 6a0786b (the balancing session's database repeated run 13's
byte for byte) finished after 2 hours 23 minutes without GRT-0229: global route 27.8 minutes, design-rule repair with
12 legalizations of the whole placement, setup -19.0 ps at SS and hold +2.4 ps at FF on its estimates, and::

    top registers 566.2 to 653.0 ps, SRAM pins 556.0 to 605.9 ps, tile flops 543.2 to 612.9 ps: 109.9 ps in all

Not done in this run: detailed routing, extraction, the flat clock script and sign-off, so no figure of this run
replaces top run 12's. The clean run's build folder keeps the top's global route stage, from which detailed routing
starts.
