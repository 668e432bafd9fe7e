Top run 1: first synthesis and placement
========================================

The first synthesis of the top, with ``vbp_tile`` as a black box, gave 39,868 cells against the planned 17,000 (the
design review had estimated about 20,000).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
     - Plan (cells)
   * - ``vbp_llr_out``
     - 11,119
     - 1,830.0
     - 4,000
   * - ``vbp_bank`` (16)
     - 10,161
     - 1,047.2
     - 5,500
   * - ``vbp_xbar_return`` (8)
     - 8,368
     - 807.2
     - 4,500
   * - ``vbp_arbiter``
     - 4,852
     - 775.2
     - 3,000
   * - ``vbp_sequencer``
     - 3,193
     - 436.9
     - 1,500
   * - ``vbp_sample_in``
     - 1,838
     - 273.0
     - 1,200
   * - ``vbp_ring`` and ``vbp_config``
     - 290
     - 41.5
     - 600
   * - ``vbp_top``
     - 39,868
     - 5,210.0
     - 17,000

The LLR output holds a 20-beat FIFO of 128 bits and its reorder rows (about 3,700 flops), which the plan's 4,000 cells
could not hold. Later RTL revisions brought the top to 34,946 cells, still twice the plan, and this stands as an open item.

Placed at 402 x 258.12 um on the 87 um tiles, the top met timing (WNS +61.2 ps, TNS 0). The worst path ran from
``sin_tvalid`` through its 530 ps budget to ``u_sample_in/sin_tready``. Six slew misses of 1.94 ns sat on the reset
synchronizers' tied pins, all driven by the one tie cell that synthesis leaves per module, and ``repair_tie_fanout`` was
added after global placement. A later run also found 7,838 supply pins of repair buffers unconnected, and the flow now
connects them and checks the grid after repair.
