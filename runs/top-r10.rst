Top run 10: a split trunk on wide wires, and the clock balanced on global-route parasitics
==========================================================================================

The top was built again from its placed database (top run 9's placement, unchanged inputs) on tile run 11's views,
with fixes for the clock misses of run 9: the flat skew through both levels (159.8 ps against 100 ps), sign-off's
port skew (60.2 ps against 58.8 ps) and clock slew (two lockup latches, 69.0 ps at TT against 60 ps), and the flat
setup misses on the top's port paths that follow from the same offset.

Causes found on run 9's final layout (own queries with the flow's extracted parasitics, late arrivals at SS):

- The trunk's root net, from the root buffer at the north edge of the band to the two half buffers, was routed on
  M2 and M3 for much of the way to the west half, down to y = 95 um and back (55 um of M2 in one run). Its west branch
  took 75 ps of wire against 44 ps for the east, and run 9's trunk balancing then put two buffers in front of each
  east pair, which moved all tiles later. Global routing gave that net M2 and M3 although the clock layers are M4 to
  M7; the other trunk nets kept to M4 and above.
- The top's registers were aimed at the tiles on placement estimates before the trunk was padded; on extracted
  parasitics they lay at 440 to 559 ps and the tile pins at 248 to 261 ps, so the top sat ahead of the tiles.
- The earliest top registers (444 to 475 ps) hung on the tree builder's upper buffers, which also drive other
  buffers and were not padded.
- Lockup latch scan_lockup_20 and three others hung at the far end of a tree buffer's leaf net: 75 ps at SS, extracted.

Trials on run 9's databases, global routing only (a study):

.. list-table:: Trunk arrivals at global route, late, SS
   :header-rows: 1

   * - Trunk
     - West half input
     - East half input
   * - Run 9 (split at the root)
     - 185.4 ps
     - 132.6 ps
   * - Split buffer in the middle of the band
     - 181.6 ps
     - 195.3 ps
   * - Two buffers in the middle, one a half
     - 174.0 ps
     - 162.5 ps
   * - Split buffer, its net at 0.048 um width and spacing on M4 to M7
     - 153.8 ps
     - 151.8 ps

Changes (commit of this record):

- ``flow/sram_clocks.tcl``: a BUFx24 in the middle of the band splits the trunk, and the trunk's nets in the band get a
  non-default rule of 0.048 um width and spacing on M4 to M7 (spacing alone from commit 78ca23a, below). The pairs' nets to the tile pins keep the default rule: with
  it, global routing had not cleared its overflow after 25 extra iterations. The root delay adds one buffer a pass at
  the measured step (a first try added three at once, overshot by 26 ps, and its leaf balancing then took delay buffers
  out of branches with 4,800 registers; shift mode needed 4,925 hold buffers).
- ``flow/trunk_balance.tcl`` and ``flow/clock_balance.tcl``: on global-route parasitics, each round of edits routed
  incrementally and measured again, the pairs are padded to the latest, register clock pins slower than 55 ps get a
  buffer of their own, and the top's sinks are aimed within 80 ps (late, SS) of the tiles' flops as the tile's SS view
  places them behind their pins: the whole trunk gets buffers where the top's latest sink lies beyond that, and every
  leaf whose earliest register or SRAM pin lies more than 80 ps before the tiles' latest flop gets buffers in front of
  its driver. A driver that also feeds other clock cells first hands its registers to a buffer of their own.
- ``flow/clock_balance.tcl``, before the balancing at global route: the buffer that drives each SRAM's clock pin moves
  from beside its tap on the top's tree (up to 98 um away) to beside the pin, so that the long wire is a clock net
  between buffers on M4 to M7. A first try without the move put the SRAM pins at 497.5 to 626.8 ps after the global
  route stage's repair, against 521.6 to 582.7 ps in the balancing session before it.
- ``flow/global_route.tcl``: the global route stage's full route moved the sinks again (tile pins 14 to 22 ps later,
  SRAM pins up to 31 ps earlier, 120.8 ps in all against the 85.3 ps that the balancing session had aimed at), so the
  leaves are balanced once more on that route, ahead of its repair. Buffers created in OpenDB there stopped repair with
  EST-0104 (inconsistent parasitics state); the resizer's insert_buffer, after a first legalization that sets up the
  legalizer (without it the insertion stopped on a floating-point exception), serves.
- ``flow/clock_balance.tcl`` at the tree: a leaf driver that also feeds other clock cells hands early registers to a
  buffer of their own, and slow clock pins are estimated with the platform's clock wire (51 ohm/um).

What ran (commit c95680a for the flow; the RTL, synthesis and placement are run 9's):

- Tree stage: a first try added three root buffers at once (the tree had come out 37 ps faster than run 9's, with the
  trunk off the root net) and took delay buffers out of branches with 4,800 registers; the flow was changed to one
  buffer a pass and the stage run again. One root buffer (60 ps), 630 leaf pads (174 in the second pass), and the
  top's registers at 507.5 to 565.8 ps on placement estimates against a target of 533.6 ps. 109 hold buffers after the
  tree (run 9: 310 and 375).
- Balancing session on global-route parasitics (late arrivals at SS, ``reports/5_1_grt_trunk.txt``): without pads the
  tile pins lay at 244.7 to 253.1 ps, within 8.4 ps of each other (run 9: 223.4 to 274.8 ps), so no pair was padded. 16
  SRAM clock buffers moved beside their pins (17 to 98 um), 8 clusters of slow clock pins (up to 66.9 ps, the lockup
  latch scan_lockup_2 among them) got buffers of their own, one buffer went in front of the trunk's split because the
  top's latest sink lay beyond the window, and 34 leaves got 36 buffers:

  ::

      top sinks 479.4 to 602.6 ps, tile pins 253.1 ps, tile flops 502.4 to 579.2 ps, window 80.0 ps
      1 buffers in front of the trunk's split, tile pins at 282.1 ps, top sinks aimed between 528.2 and 611.4 ps
      34 leaves moved later: 0 split from their drivers, 36 buffers in front
      top registers 526.3 to 601.8 ps, SRAM pins 526.0 to 577.4 ps, tile flops 522.5 to 607.8 ps: 85.3 ps in all

- Global route stage: its full route spread the sinks again to 113.5 ps; the balancing there added 545 buffers in
  front of 539 leaves, and after repair (560 hold buffers) and the incremental route::

      top registers 532.0 to 594.8 ps, SRAM pins 516.9 to 565.2 ps, tile flops 537.8 to 622.4 ps: 105.5 ps in all

  against 129.3 ps for a first try of the stage without that balancing. Run 9's 5_1_grt.odb read on the same footing
  (own query, a study) gives top registers at 507.2 to 598.6 ps and tile pins at 290.1 to 296.2 ps, so 115.1 ps with
  the tiles' flops (SRAM pins not read); extracted, run 9 came out at 159.8 ps (flat, nominal). The means follow from
  global route to extraction (run 9's registers 33 ps later at global route, sd 11 ps), the extremes do not (up to
  88 ps), so global route cannot place the last tens of ps: that needs the extracted layout. Worst slack at global
  route: setup -9.3 ps (SS), hold -5.9 ps (FF) (run 9: -18.3 ps and +6.2 ps).
- Detailed routing (12 threads) was stopped by hand after 13 iterations and 100 minutes, at 66 violations that fell
  by a few an iteration: 57 rect-only on M5 on tile_clock_west_clk and tile_clock_east_clk, 7 shorts on M3 between
  arbiter nets and the rails, 2 spacing. The half nets' rule of 0.048 um width is not in the width tables of M4 to M7
  (M4 and M5: 0.024, 0.12, 0.216 um and up; M6 and M7: 0.032, 0.16 um and up). Run 9 routed to none in 19 iterations.

Run 10 has no routed layout, no sign-off run and no flat figures; run 9's stand (``runs/top-r09.rst``) remains the
top's record.

Trial on run 10's global-route database with the trunk's rule changed (global routing only, a study):

.. list-table:: Split net and half inputs at global route, late, SS
   :header-rows: 1

   * - Rule on the trunk's nets in the band
     - Split net on M2 and M3 (guide boxes)
     - West half input
     - East half input
   * - None
     - 11 and 15
     - 196.2 ps
     - 201.2 ps
   * - 0.048 um spacing, default width
     - 3 and 3 (pin access)
     - 197.5 ps
     - 199.5 ps

The trunk's rule is now spacing alone (commit 78ca23a), and the next build of the top starts from the tree again.
