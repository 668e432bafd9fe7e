Tile run 6: RF_ENTRIES set to 8
===============================

RF_ENTRIES was to be set within 8 to 32 to come nearest 22,000 cells. At 16 entries the register file took 3,477 cells
(about 217 an entry), so no larger size could bring the tile closer, and 8 entries give the nearest count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 16 entries (run 4)
     - Cells at 8 entries (run 6)
   * - ``vbp_cmac``
     - 9,495
     - 9,514
   * - ``vbp_demap``
     - 6,154
     - 6,189
   * - ``vbp_agu``
     - 3,810
     - 3,886
   * - ``vbp_regfile``
     - 3,477
     - 1,662
   * - ``vbp_lane_ctrl``
     - 2,256
     - 2,200
   * - ``vbp_round`` (two)
     - 1,242
     - 1,242
   * - ``vbp_tile``
     - 26,622
     - 24,881

The tile stays 13% above the plan. Placed at 87 x 87 um it met timing with margin::

    WNS +90.6 ps  TNS 0  area 3,307 um2  utilization 46.0%

The worst paths were ``u_agu/setup_cycle[*]`` to ``u_agu/position[*]`` (+90.6 ps) and ``u_demap/current`` to
``u_demap/m1_metric_i`` (+133.0 ps). The bench's vectors were then made to follow RF_ENTRIES, and all twelve runs pass at
8 entries.
