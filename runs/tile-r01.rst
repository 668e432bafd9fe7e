Tile run 1: first synthesis and a placement at 78 um
====================================================

The first synthesis of the full tile (RF_ENTRIES 16, LVT, hierarchy kept by unit, DFFHQx4 excluded) gave 27,797 cells
and 3,501 um² against the planned 22,000 cells. Scan flops were then swapped in (3,720 um²).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
     - Plan (cells)
   * - ``vbp_cmac``
     - 9,301
     - 1,172.0
     - 9,000
   * - ``vbp_demap``
     - 6,828
     - 870.5
     - 3,000
   * - ``vbp_agu``
     - 4,520
     - 536.0
     - 1,500
   * - ``vbp_regfile``
     - 3,477
     - 427.9
     - 3,500
   * - ``vbp_lane_ctrl``
     - 2,256
     - 344.6
     - 4,000 with pipeline
   * - ``vbp_round`` (two)
     - 1,236
     - 126.8
     - 1,000
   * - ``vbp_tile``
     - 27,797
     - 3,500.9
     - 22,000

The tile has 3,006 flops and 58 clock gates, against the design review's estimate of about 1,800 flops (finding R8). The
address generator and the demapper are the units over plan: the modulo reducers and the step-0 products of blocked order
in the first, the two 19 x 16 reliability multipliers and the eight-element input queue in the second.

Placed at 78 x 78 um, the tile reached 64.3% utilization at placement, which leaves no room for the 12% expected growth
through clock tree and repair (the floorplan check's limit at placement is 51.8%)::

    wns -4.0 ps
    tns -11.2 ps
    area Design area 3684 um^2 64% utilization.

The worst path ran from ``u_agu/a_order`` to ``u_agu/position[7]`` (24 cells), and the next 19 also ended in the address
generator's blocked-order position. The address generator was restructured to precompute its step-0 terms over set-up
cycles, and the outline was set by the plan's rule from the scan netlist instead of the starting 78 um. Run 6 then set
RF_ENTRIES, and run 8 the final outline.
