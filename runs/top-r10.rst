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
   * - Split buffer, its net at double width and spacing on M4 to M7
     - 153.8 ps
     - 151.8 ps

Changes (commit of this record):

- ``flow/sram_clocks.tcl``: a BUFx24 in the middle of the band splits the trunk, and the trunk's nets in the band get a
  non-default rule of double width and spacing on M4 to M7. The pairs' nets to the tile pins keep the default rule: with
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
