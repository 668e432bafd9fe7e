Top run 15: the clean run at commit 8267b58
===========================================

The build folder of top run 14 went with its machine, so ``make -j2 signoff`` ran from a clean clone of commit
8267b58 and an empty build folder (started 11:21 UTC, ended 16:35 UTC on 15 cores). Every stage up to the top's
global route repeated the clean part of top run 14 to the figure: the tile signs off as tile run 12 did (setup +38.7 ps,
hold +6.7 ps, 24,881 cells, 5.54 mW), and the top's global route stage read its sinks within 82.1 ps with setup
-86.3 ps at SS and hold +2.9 ps at FF. That stage took 41 minutes on this machine.

Detailed routing on 12 threads reached no violations in its 32nd iteration, in 1 hour 39 minutes (20,093 violations
after the first iteration, 64 after the fifth, 3 from the 16th to the 30th, all shorts between signal wires and the
supply's via stacks on M3)::

    violation type: Short
        srcs: net:u_arbiter/_2534_ net:VSS
        bbox = (196.4160, 91.2430) - (196.4340, 91.2770) on Layer M3

The threshold-voltage ECO, now reading the constraints after extraction, found setup -62.0 ps at SS and hold -5.6 ps at
FF, took 61 cells to SLVT for setup and 350 cells and 72 launching registers to RVT for hold, and left setup -2.2 ps
and hold -1.9 ps on its own timing. Its report notes that the functional SDC is read a second time there, so port
budgets may count twice.

Results
-------

.. list-table:: Top run 12 against this run (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - Top run 12
     - Top run 15
   * - Flat clock skew, SS (``make clock-tree``)
     - 100.0 ps, insertion 446.4 to 546.4 ps
     - 74.6 ps, insertion 473.7 to 548.3 ps
   * - Flat clock skew, FF
     - 88.8 ps
     - 67.8 ps, insertion 283.8 to 351.6 ps
   * - Setup, func, SS
     - +15.6 ps
     - -4.9 ps (3 of 15,803 endpoints, llr_tready to ``u_llr_out/g_store[15].u_gate.u_icg/ENA``)
   * - Hold, func and shift, FF
     - passes
     - -1.9 ps (1 endpoint, ``u_llr_out/pair_index[0]`` to ``u_llr_out/step_pairs_minus_one[0]``)
   * - Flat timing (``make flat-timing``)
     - passes
     - setup -17.3 ps func SS, hold -1.9 ps func and shift FF, shift setup +4,436.8 ps
   * - Power ratios at SS (``make power-ratios``)
     - 13.1% and 37.5%
     - 13.2% and 37.6% (limits 15% and 40%)

Sign-off of the top (``signoff run signoff/vbp_top.toml``) failed on slack (the two misses above) and on its record,
since the figures moved more than the record allows from top_r12's, and passed its other 28 checks. The tile gave
SIGNOFF PASS (28 checks). Scan shift through every chain of both levels, the power ratios, ``make checks`` (gated flops
99.9% and 97.5%, SLVT 0.0% and 0.1%, channels at most 10.02 um, tile utilization 58.3%), the reset simulation and the
latency assertions (gather 6 cycles, replay 1 cycle) all passed.

The clock target is met with 25 ps to spare at SS: the tree of commit 4fa7025, balanced at global route, holds its
spread through extraction, where run 12's grew. The cost is the one foreseen in top run 14: the leaf pads moved the
port registers' mean clock later than the clock gates' own pins, and the budget of llr_tready counts from that mean. The
ECO's own timing read -2.2 ps on that path where sign-off reads -4.9 ps, so its margin for port paths (30 ps) does not
yet cover the difference. The hold miss of 1.9 ps sits on a path whose launching flop the ECO already made RVT.

Not done in this run: ``signoff run --record`` and ``--release``, ``make handoff``, and the ECO on these three paths.
The next step is a scripted ECO stage on this routed database for the three setup endpoints and the one hold endpoint.
