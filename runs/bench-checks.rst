Bench checks: unwritten reads, power windows, fixed latencies and the two mutant survivors
==========================================================================================

These changes touch only the testbench, the reference model, the vector generator and the power script. The RTL is
unchanged since d439dd4.

Reads of unwritten data
-----------------------

The generated conflict case read two sample-memory words that it never wrote (a timing-only load at 0x800 and 0x810),
and some symbol-output DEMAPs read a reliability register that was never written. The reference model and the
testbench now track what the stimulus has written, in program order, and fail on a read of anything else: a
sample-memory word, an operand, an index register or a reliability register. A core reset in the middle of traffic
undoes the writes that had not settled. The generator now writes 0x800 to 0x81F, gives a register read-out its
operand's own register as the reliability, loads the unit word into a register before a memory read-out uses it, and
starts every directed run with the unit word in all registers (commit 5e20651).

On the vectors from before that commit, the bench fails as it should::

    BENCH ERROR cycle 658: operation 7 (3fe0080401e00000) lane 6 step 15 reads word 800, which the stimulus never wrote

and the same for word 810. The modes and sample runs fail the same way, 88 errors each, the first being "operation 5
(dfe00000406001f7) lane 0 step 0 reads R0 as its reliability, which the stimulus never wrote". All twelve bench runs
pass on the new vectors, the model's self-test (with four bad inputs of its own) reports no failure, and the committed
vectors equal the generator's output.

Power windows
-------------

The bench prints ``POWER MARK`` lines at the start and end of the measured stretch of the workload, two-lane and idle
runs, and ``scripts/power_ratios.py`` takes its windows from them instead of from fixed cycle numbers (commit
1081d5e). The marks fall at cycles 697 to 11,060 of the workload run (11,883 cycles), 697 to 10,677 of the two-lane
run (11,414) and 2,897 to 14,898 of the idle run (15,490), so every run stays under 20,000 cycles.

.. list-table:: Power ratios on the final netlists of top run 12 and tile run 11 (TT)
   :header-rows: 1

   * - Windows
     - Idle against workload
     - Two lanes against workload
   * - Fixed cycle numbers (top run 12)
     - 5.6%
     - 31.7%
   * - Bench marks
     - 5.9%
     - 32.3%
   * - Limit
     - 15%
     - 40%

The clock toggled 20,726, 19,960 and 24,002 times in the three windows. ``make power-faults`` was updated to the marks,
and it passes on top run 12's final netlists at SS (runs/power-ss): activity read at a wrong scope annotates 0.0% of
pins, and a window with the clock stopped toggles it 0 times.

Fixed latencies
---------------

Sign-off's bench must keep to the ports, so the replay delay is measured there and the gather latency from a wrapper
around the testbench (``tb/vbp_latency_tb.sv``, ``make latency``), which probes each tile's address stage and register
file load port and the arbiter's request, want and blocked signals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - On a delayed RTL copy
   * - ``gather_latency_max``, address issue to register-file write of a conflict-free gather
     - 8 cycles
     - 6 cycles over 761 gather steps (wrapper)
     - 9 cycles, ``LATENCY FAIL`` (three extra stages before the register-file write)
   * - ``replay_issue_delay_max``, a lost request issues again after
     - 1 cycle
     - 1 cycle over 11,438 replays (wrapper), 1 cycle over 232 replays in 14 timed pairs (bench at the ports)
     - 2 cycles (wrapper), 113 cycles and ``BENCH FAIL`` (bench), with the arbiter holding each losing lane out one
       cycle longer

The delayed copies lay outside the repository. One extra stage before the register-file write gives 7 cycles, which is
within the limit, so the gather copy has three. The failing lines were::

    lane 0: a conflict-free gather wrote its register 9 cycles after its address issue, limit 8
    FIGURE gather_latency_max 9
    lane 1 requested again 2 cycles after it lost arbitration
    FIGURE replay_issue_delay_max 2
    duration 1 takes 224 cycles more than 0 for 112 replays, so a replay issued late

The figure at the ports is an upper bound on the longest wait, and exact where every replay takes one cycle.

Mutant survivors
----------------

Sign-off's mutants check passes before and after these changes, with the same two survivors::

    PASS  mutants      2 of 2 items passed, 1066 s
            note: survivor 2 (all): rtl/vbp_lane_ctrl.sv:155: '~address_valid' stuck at 1, in the logic of u_tile2.u_agu.decode_advance
            note: survivor 30 (all): rtl/vbp_agu.sv:322: bit 7 of 'block_index + 9'd1' stuck at 0, in the logic of u_tile0.u_agu.block_index (Yosys's $add, pin Y, bit 7 of 9)

No test was found for either, and the argument below says that neither can change an output of ``vbp_top`` for any
input sequence. Both stay listed.

- Survivor 2 differs from the RTL only when decode holds a valid step, there is no stall, and the address stage holds
  a modulo first step in its 12 set-up cycles. The sequencer waits 14 stall-free cycles (``MODULO_WAIT``) after
  broadcasting such a step, so the next step reaches decode no earlier than the cycle in which the address stage
  advances. Every stall that holds the tile pauses the sequencer's count one cycle earlier, and the set-up itself does
  not pause. That state is therefore never reached, also at the tile's specified minimum of 12 low ``op_valid``
  cycles.
- Survivor 30 sits in lane 0, whose block offset is 0, so its ``block_index`` equals the step number and
  ``block_wrap`` is true only in the last step of an operation. The next operation's first step, or its modulo
  set-up, loads the position, block start, step size and block index again before they are read. The mutant changes
  values from 128 on, and only the position left after the last step, which nothing reads.

This argument was made by reading the RTL and was not proved by a tool.
