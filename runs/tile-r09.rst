Tile run 9: scan chains, clock tree and routing
===============================================

The placed tile of run 8 was taken through the new back-end stages: four scan chains stitched by location, the clock
tree from the root gate, repair of setup and hold at SS and FF, global and detailed routing on M1 to M6, fill and GDS.

Scan. The chains hold 688, 688, 688 and 689 flops. Each runs in its own vertical stripe, down the west half and back up
the east half in bands of eight rows, so both ends lie near the scan pins on the north edge (about 4,566 um of wire
between flops). SDFHx1 has only QN, so each SI takes the previous flop's inverted output and no inverter is added. The
shift simulation (``make scan-shift``) compares 200 bits a chain on ``final.v`` with none wrong, and fails on a copy
with two SI connections swapped (102 and 201 bits wrong on chains 0 and 1).

Clock tree and hold. The first tree repaired hold with ``scan_en`` free, and repair stopped (RSZ-0064) on scan-enable
paths that are false at the functional period::

    ss hold wns -30.6 ps tns -586 ps
    ff hold wns -31.5 ps tns -866 ps

Setup and hold are now repaired in functional mode first and then hold again under the shift constraints, with the HB
delay cells freed for hold alone. The first stitch also left the tie cell's buffer driving ``scan_out`` beside the last
flop, which the shift simulation showed as outputs stuck at 0 or X; the stitch removes that tie.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - Other
   * - Clock tree
     - +57.4
     - +26.3
     - +434.4
     - +8.3
     - 1,333 hold buffers, 36 balancing buffers
   * - Global route
     - +18.1
     - +25.7
     - +410.9
     - +10.0
     - no overflow, M2 42%, M3 39%, M4 8%
   * - Final, extracted
     - +52.1
     - +26.3
     - +427.7
     - +3.8
     - 3,558 um², 55%, no slew, load or fanout misses

Detailed routing ended clean after seven iterations (7,369, 1,203, 882, 24, 1, 1 and 0 violations) with no antenna
violations, in 55 minutes on 8 threads. Insertion from the tile's clock pin to its flops is 290 to 357 ps at SS (mean
310 ps, spread 67 ps) and 168 to 212 ps at FF, against the 250 ps that the plan gives the tile.

.. image:: tile-r09-route.png
   :width: 320

Open: the insertion delay is 60 ps over the tile's share, so the top keeps 285 ps of the 595 ps limit. The three
``cfg_data`` hold paths keep 3.8 ps at FF against the 10 ps margin kept for flat timing. The wire sits almost all on M2
and M3, which made detailed routing slow. Utilization ends at 55%, below the 58% target, so the outline can shrink.
Sign-off was not run on the routed tile.
