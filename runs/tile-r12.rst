Tile run 12: the tile's clock tree balanced by subtree
======================================================

Tile run 11's flops spread over 62 ps (303.3 to 365.2 ps, mean 328.8 ps) at SS on sign-off's parasitics (late arrivals in the tile's own constraints),
and by 63.3 ps in the flat clock script, against 100 ps for the whole chip. The spread had three causes, all in the
tree builder's delay chains, which it sizes by its own placement estimate:

.. list-table:: Tile run 11, flops by clock gate (SS, sign-off's parasitics, late)
   :header-rows: 1

   * - Group
     - Flops
     - Mean
     - Against the mean of all
   * - ``u_config_gate`` (9 delay buffers above it)
     - 27
     - 362.1 ps
     - +33 ps
   * - ``u_root_gate``'s own flops (6 delay buffers)
     - 46
     - 348.7 ps
     - +20 ps
   * - ``u_cmac/u_e3_gate``
     - 162
     - 308.3 ps
     - -21 ps
   * - the other 47 gates and the ungated flops
     - 2,518
     - 312.6 to 346.1 ps
     - -16 to +17 ps

Run 12 keeps tile run 11's synthesis and placement and rebuilds the tree at commit b384413. After the tree builder
and the ungated chain's trim, ``balance_block`` (``flow/clock_trim.tcl``) takes out each delay buffer whose whole
subtree is late by more than half its delay, and puts a buffer in front of each clock gate whose flops are early by
more than half a buffer (28 ps at SS). On placement estimates::

    before: 2753 flops 322.3 to 375.7 ps, mean 346.0 ps
    round 1: delaybuf_15_clk taken out, 25 flops at a mean of 375.4 ps, 24.7 ps a stage
    round 1: delaybuf_10_clk taken out, 46 flops at a mean of 361.9 ps, 24.0 ps a stage
    u_cmac/u_e3_gate.u_icg: 162 flops from 326.8 to 354.9 ps behind a buffer
    u_lane_ctrl/u_load_gate.u_icg: 35 flops from 326.3 to 353.9 ps behind a buffer
    after: 2 gate buffers, flops 331.2 to 362.8 ps, mean 347.3 ps

A first try padded every gate early by more than 11 ps, with 18 ps assumed for a buffer. Each buffer measured 28 to
30 ps, so six gates came out up to 18 ps late, and the step was set to 28 ps before the run above.

Hold repair then inserted 1,398 buffers (run 11: 1,357). The router's violations by iteration were 6,970, 1,193, 947,
22, 1, 1 and 0, and the routed tile has 102,830 um of wire and 253,455 vias.

Sign-off
--------

Sign-off passed every check on the routed tile, and its own figures compare with tile run 11 as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 11
     - Tile run 12
   * - Clock skew (sign-off's ``clock_skew_ns``)
     - 63.3 ps
     - 31.7 ps
   * - Clock latency
     - 304.3 ps
     - 303.9 ps
   * - Setup at SS
     - +42.7 ps
     - +38.7 ps
   * - Hold at FF
     - +7.9 ps
     - +6.7 ps
   * - Clock-pin slew
     - 24.5 ps
     - 24.8 ps
   * - Power, workload
     - 5.541 mW (clock 1.218 mW)
     - 5.538 mW (clock 1.212 mW)
   * - Utilization
     - 58.2%
     - 58.3%
   * - Static IR drop
     - 0.23%
     - 0.23%

The flow's views of the routed tile give an insertion range of 259.9 to 307.9 ps at SS (run 11: 249.2 to 326.1 ps).
By the same late arrivals as the table above, the flops now spread from 311.8 ps (``u_demap/u_m2_gate``) to 345.5 ps
(``u_demap/g_queue[4]``), 33.7 ps. The latest groups are the demapper's queue entries 0, 4, 6 and 7 and the register
file's entries (342.0 to 345.5 ps), whose common delay buffer lies within half a stage of the mean and stays.

A first sign-off run was made with a working copy of the testbench that reports reads of unwritten data, before the
vectors were regenerated, and its bench, coverage, mutants and gatesim checks failed on those reads alone (for example
"operation 7 (3fe0080401e00000) lane 6 step 15 reads word 800, which the stimulus never wrote"). With the committed
bench and vectors (commit 44c5140), ``signoff run signoff/vbp_tile.toml --record`` on the same layout gave::

    SIGNOFF PASS vbp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the new figure ``bench_replay_issue_delay_max`` of 1, and wrote the tile's rows of runs/signoff.csv. A run without
``--record`` had failed only its record check, for that figure's missing row.

The tile was built again from a clean clone at commit dfcdb1c in an empty build folder, as the first part of a clean
``make signoff``, and its final database, netlist and SS view came out identical to run 12's, byte for byte (same MD5
sums of ``final.odb``, ``final.v`` and ``vbp_tile_SS.lib``). At commit 4fa7025 the tile's clock tree and global route
stages ran again, since ``flow/clock_balance.tcl`` is among their inputs, and gave the same global-route database, so
detailed routing was not repeated.
