Top run 16: the timing ECO on the clean run
===========================================

``make -j2 signoff`` ran again from a clean clone and an empty build folder, at commit 834f539, whose flow is that of
top run 15 (8267b58). Every stage up to the threshold-voltage ECO repeated top run 15 to the figure: the tile as tile
run 12 (SIGNOFF PASS, setup +38.7 ps, hold +6.7 ps), the top's detailed route clean in its 32nd iteration, and the
threshold-voltage ECO from setup -62.0 ps and hold -5.6 ps to -2.2 ps and -1.9 ps on its own timing. The timing ECO
stage of commit 5616933 (``flow/timing_eco.tcl``, ``5_4_timing_eco``) was written and tried on the tile while the top
routed. The same build then went on at 5616933 with ``make -j2 signoff``, and the stamps, which follow the content of
each stage's inputs, reran only the tile's final stage and views (their script changed, and both came out byte for
byte as before) and the top from the new stage on.

Cause
-----

The worst setup path of the threshold-voltage ECO ran from ``llr_tready`` through a hold buffer on the port's trunk
into the enables of the LLR output's clock gates, whose clock arrives 240 ps before the registers from which the port
budget counts::

   541.9  541.9   clock network delay (propagated)
   590.0 1131.9 v input external delay
    66.5 1201.0 v hold16905/Y (HB4xp67_ASAP7_75t_SL)
    ...
     6.6 1393.5 ^ u_llr_out/g_store[15].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   301.2 1477.2   clock network delay (propagated)
   -50.9 1391.3   library setup time

The hold buffer served the port's hold to a few registers, and cost every branch of the net 66.5 ps. No flavour swap
could reach it, since that cell was already SLVT.

Fix
---

The timing ECO repairs setup within 20 ps and hold within 6 ps on the same extraction, so that the flat timing's
budgets, which count from a later mean, are covered too. On the top it changed five cells: the hold buffer became a
BUFx4, a NOR2 was resized, a BUFx8 clone took part of the load, and two hold buffers went onto the branches that need
them. Its own timing went from setup -2.2 ps and hold -1.9 ps to setup +32.2 ps and hold +9.8 ps (+12.8 ps in shift).
The changed cells were legalized with every other cell locked, and 84 nets were routed again.

Detailed routing of those nets stopped after six iterations, the stage's limit, with no violation left (898, 741,
731, 1, 1 and 0 after each iteration, 36 minutes on 12 threads). Most of the early violations were not of the ECO's
making. A new session of the router, run on the untouched routed tile, read 226 violations by 60% of its first
iteration, most of them spacing between clock wires and the supply rails on M1 and M2, and the top's first iteration
here read 433 spacing violations on M1 and 302 on M2. On the top they cleared by the fourth iteration. In the trials on
the tile (175 hold buffers at a hold margin of 12 ps), about 420 of them never cleared, and in every
trial the router stopped once on DRT-1231 at the scan inputs of two flops that the ECO had not touched. The stage
destroys the wires of such a cell and routes again, and it stops the router after six iterations so that sign-off's
decks judge what is left. Neither happened on the top.

Results
-------

.. list-table:: Top run 12 and top run 15 against this run (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - Top run 12
     - Top run 15
     - Top run 16
   * - Flat clock skew, SS (``make clock-tree``)
     - 100.0 ps, insertion 446.4 to 546.4 ps
     - 74.6 ps, insertion 473.7 to 548.3 ps
     - 74.6 ps, insertion 474.4 to 549.0 ps
   * - Flat clock skew, FF
     - 88.8 ps
     - 67.8 ps, insertion 283.8 to 351.6 ps
     - 67.3 ps, insertion 284.4 to 351.7 ps
   * - Setup, func, SS
     - +15.6 ps
     - -4.9 ps
     - +32.0 ps (``u_sample_in/read_select[0]`` to an arbiter clock-gate enable)
   * - Hold, func and shift
     - +4.7 ps
     - -1.9 ps (FF)
     - +8.5 ps at SS, +9.7 ps at FF
   * - Flat timing (``make flat-timing``)
     - func setup +1.0 ps, hold +4.7 ps
     - func setup -17.3 ps, hold -1.9 ps
     - func setup +28.7 ps, hold +6.7 ps in both modes, shift setup +4,436.2 ps
   * - Static IR drop, VDD and VSS
     - 1.13% and 1.27%
     - passes
     - 1.25% and 1.29% (limit 2.5%)
   * - Power ratios at SS (``make power-ratios``)
     - 13.1% and 37.5%
     - 13.2% and 37.6%
     - 13.2% and 37.6% (limits 15% and 40%), workload 48.84 mW of standard cells
   * - Cell area, wire length
     - 6,824.3 um², 627,162 um
     - not recorded
     - 7,002.7 um², 633,051 um

The tile gave SIGNOFF PASS (28 checks), under ``--release`` too. The top's sign-off in ``make signoff`` passed every
check but its record, whose figures had moved from top_r12's, and which stood as an open item. The record was then
written again with ``--record`` in a run of its own, and ``signoff/pending`` emptied. The top under ``--release``
then gave SIGNOFF PASS (30 checks). Scan shift through every chain of both levels, ``make checks`` (gated flops 99.9% and 97.5%,
SLVT 0.0% and 0.1%, channels at most 10.02 um, tile utilization 58.3%), the reset simulation (134 cycles, no unknown
control output) and the latency assertions (gather 6 cycles, replay 1 cycle) all passed, and ``make check-faults`` saw each
check fail on its bad input. ``make handoff`` from the same build wrote 22 views, each read back
by its tool.

The release runs (``signoff run --release``, out folders ``build/signoff/release_top`` and ``release_tile``)::

    PASS  slack        42 of 42 items passed, 117 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 381 s
    PASS  ir           2 of 2 items passed, 445 s
    PASS  drc          3 of 3 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vbp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off's mutants check passes with the same two survivors as before (lane control line 155 and address generation
line 322), whose argument is in the bench checks record.

The build's 34 stage logs (18 of the top, 16 of the tile, synthesis to the stream) hold no STA-1648 or STA-1650
warning, against 90 in top run 12's final stage, so the flow's parasitics reach every net (``flow/names.tcl``).

A first ``--record`` run, started beside ``make signoff``'s own sign-off and ``make handoff``, was stopped by the
kernel's out-of-memory killer partway through. It was started again alone.

Final stage and sign-off again at commit 5c133d1
------------------------------------------------

The top's SDC resolves each port budget against the register nearest the mean clock arrival (``at_mean_arrival``)
at the moment it is read. The final stage (``flow/final.tcl``) and the writer of the hand-off constraints
(``flow/handoff_sdc.tcl``) read the SDC before the extracted parasitics, so the choice was made without wire delay and
fell on lockup latches: ``scan_lockup_25`` in ``func`` and ``scan_lockup_12`` in ``shift``. Measured afterwards in a
session of one corner on the hand-off views, the clock of ``scan_lockup_25`` arrives at 481.9 ps at SS against the
mean of 511.5 ps, and at 288.6 ps at FF against 311.3 ps (midway between early and late). Every port budget of the
flow's final report and of the hand-off SDC therefore counted from a clock 23 to 30 ps early. The final report gave
hold -7.2 ps at FF from ``sin_tdata[35]`` into ``u_sample_in/entry_data[35]``. Sign-off, which reads the parasitics
first and chooses its reference at each corner, gave +9.7 ps. The threshold-voltage and timing ECOs already read the
parasitics first, so the closure did not rest on the early reference.

Both scripts now read the constraints after the extracted parasitics (commit 5c133d1). ``make -j2 signoff`` then ran
again in the same build. The stamps reran the final stage of both levels and the tile's views, and nothing else. The
final databases, DEFs, netlists and parasitics came out byte for byte as before, the parasitics apart from their date
line and the streams apart from their time stamps, and the tile's abstract and timing views byte for byte. The top's
final report now gives setup +32.0 ps at SS and hold +9.7 ps at FF, on the path of sign-off's worst hold
(``u_arbiter/g_slot[7].data_q[15]`` to ``u_arbiter/g_skid[1].g_lane[7].data_q[15]``). The tile's reports did not
change.

Both levels gave SIGNOFF PASS in that ``make signoff``: the tile with 28 checks and the top with 30, the top's record
now matching. Under ``--release`` both passed again (28 and 30 checks). Every project script passed with the figures
above: flat timing func setup +28.7 ps and hold +6.7 ps, flat clock skew 74.6 ps at SS and 67.3 ps at FF, power ratios
13.2% and 37.6%, scan shift through every chain of both levels, ``make checks``, the reset simulation and the
latencies.

``make handoff`` from the same build wrote the 22 views again at 5c133d1, and each was read back by its tool. The
constraints now count from ``u_arbiter/g_return[2].u_return/read_taken`` (``func``) and
``u_llr_out/read_pointer[18]`` (``shift``) for ``clk``, and read back with the netlist and parasitics they give:

.. list-table:: Hand-off constraints read back, before and after the fix
   :header-rows: 1

   * - Check
     - 5616933
     - 5c133d1
     - Sign-off
   * - ``func`` setup, SS
     - +31.97 ps
     - +31.97 ps
     - +32.0 ps
   * - ``func`` hold, FF
     - -7.20 ps
     - +9.74 ps
     - +9.7 ps
   * - ``shift`` setup, SS
     - +4,477.66 ps
     - +4,477.66 ps
     - +4,477.7 ps
   * - ``shift`` hold, FF
     - -0.86 ps
     - +12.83 ps
     - +9.7 ps

Each equals the flow's own session, and the ``func`` figures its final report, within 0.04 ps. The constraint files
grew to 194,087 and 183,346 bytes with the longer reference name; the other views kept their sizes, and the parasitics
grew by the two characters of their new date line. ``make timing-faults``, ``make pin-table-faults``,
``make handoff-faults``, ``make power-faults``, ``make power-doc-faults`` and ``make check-faults`` then ran on this
build, and each script failed on its bad input as it should.

Review draws
------------

Sign-off's DRC checks a sample of each die's 10 um windows, and its mutants check a sample of mutants; ``--seed``
draws others. On the build at 5c133d1, DRC ran with seeds 1 to 7 at the top and 1 to 3 at the tile
(``signoff run --only drc --seed N``), and mutants with seed 1 at both levels.

- DRC passed in every draw: 258 rules clean at both levels, the top with 233,769 to 240,474 markers in the 18 to 20
  rules that stock blocks break as well, the tile with 9,036 to 9,524 markers in 13 or 14 such rules.
- With the release run's draw, the top's eight draws reached at least 435 of its 950 windows (``scripts/drc_windows.py``,
  which tells windows apart by their clips' positions, so the count is a lower bound). 99 of them lie wholly inside
  a tile and 336 outside; 502 of the 950 windows are not wholly inside a tile. The tile's four draws reached at
  least 58 of its 81 windows. The rest of both dies has not been checked.
- The top's mutants passed with seed 1. The tile's failed: 25 of 30 ``all`` mutants caught, 83.3% against the bar of
  85%. The survivors and what is known of them are in the bench checks record (Another draw of mutants), and the
  modulo cases added after the release bring that draw to 26 of 30 (86.7%). The default draw, which sign-off judges,
  passes at both levels.

With the modulo cases of commit c914b5e, ``signoff run --release`` ran again at both levels on the same build at
7918fcf (out folders ``release2_top`` and ``release2_tile``): SIGNOFF PASS, 30 checks at the top and 28 at the
tile, with every figure as before. A first top run, started beside the tile's and a CI run, lost a router of its
routing check to the kernel's out-of-memory killer (exit -9) and failed; it passed when run again alone.
