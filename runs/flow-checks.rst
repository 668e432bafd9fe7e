Flow checks shown to fail
=========================

The flow through global placement must stop on four kinds of fault, and the floorplan check must fail on a bad
database. Each was planted once in a scratch copy of the tile's or the top's set-up, and each made ``make`` exit with an
error.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - What stopped the flow
   * - The ``llr_*`` output delays removed from the SDC
     - ``check_setup is not clean``, listing the unconstrained endpoints
   * - A port ``rsp_ready``, which the design lacks, named in the SDC
     - ``1 constraints match nothing``
   * - ``TILE_CHANNEL=-10`` at the top, so that tiles overlap
     - The floorplan stage's macro legality check reports the overlaps
   * - A grid without the connection from M2 to M5
     - PSM-0069 from the grid check
   * - The tile's database before placement given to ``scripts/check_floorplan.py``
     - ``FAIL`` lines and a non-zero exit. ``make ci`` repeats this one at every landing
   * - A north-row tile turned from MX to R0 in a copy of the placed top
     - ``u_tile4 is R0, not MX`` from ``scripts/check_floorplan.py``

The supply check found a real fault on its first clean run: repair buffers and tie cells added after the grid had 1,640
unconnected supply pins in the tile and 7,838 in the top. The flow now connects them and checks the grid after repair.
