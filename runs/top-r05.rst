Top run 5: placement on the routed tile's views
===============================================

The top of run 4 was placed again once the tile's LEF and Liberty came from the routed and extracted tile (tile run 9)
in place of the placed-tile estimates. Floorplan, grid and settings are those of run 4.

::

    wns 59.1 ps
    tns 0.0 ps
    area Design area 66058 um^2 69% utilization.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps), run 4
     - Run 5
   * - ``sin_tvalid`` to ``u_sample_in/sin_tready``
     - +33.4
     - +59.1
   * - Sample writer's read select to the SRAM pins of bank 12
     - +105.4
     - +149.7
   * - ``scan_in[7]`` to ``u_tile3``
     - 
     - +142.0

The sample input's ready stays the worst path: ``sin_tready`` depends on ``sin_tvalid`` through four gates after the
530 ps budget. The tiles' paths no longer limit the top, since the routed views give the tile's real clock-to-output and
input constraints. Hold at SS on ideal clocks keeps 2.6 ps on the operation queue's inputs (``opq_data`` to the queue
words), which the clock tree and hold repair will change.

Not run: the top's scan stitching, clock tree and routing.
