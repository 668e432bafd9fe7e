Tile run 8: outline from the scan netlist
=========================================

The scan netlist at RF_ENTRIES 8 holds 3,335 um² of cells. With the 12% growth through clock tree and repair that the
plan allows, a core of 6,440 um² ends at 58%, so the tile is 82.62 um square (298 rows of 80.46 um, on the row and site
grid). The top follows at 384.48 x 249.48 um.

Placed timing at SS (0.63 V, 100 C), with scan flops, clock gates, 5% OCV and 35 ps setup uncertainty, on ideal
clocks::

    wns 113.8 ps
    tns 0.0 ps
    area Design area 3304 um^2 51% utilization.

The worst path is in the address generator's set-up (``u_agu/setup_cycle[7]`` to ``u_agu/position[0]``, 994.8 ps of
arrival). The floorplan check passes (51.0% of the free core at placement against 51.8%).

.. image:: tile-r08-place.png
   :width: 320

Cells by unit: multiply-accumulator (red), demapper (teal), address generator (orange), lane control (green), register
file (yellow), rounding (pink and violet). The port pins are on the north edge, which faces the band in the south row.

Not run: clock tree, routing and sign-off beyond ``signoff run --early`` (SIGNOFF PARTIAL).
