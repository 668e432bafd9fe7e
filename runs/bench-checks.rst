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

Another draw of mutants
-----------------------

On top run 16's build at commit 5c133d1, sign-off's mutants check ran once more at each level with ``--seed 1``
(``signoff run --only mutants --seed 1``), which draws other mutants than the default run. The top passed (2 of 2
items). The tile failed: 25 of 30 mutants of the ``all`` class were caught, 83.3% against the bar of 85%::

    FAIL  mutants      1 of 2 items passed, 151 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/vbp_lane_ctrl.sv:296: u_lane_ctrl.read_pointer[2] inverted in 'write_pointer == read_pointer', in the logic of u_lane_ctrl.queue_empty
            note: survivor 9 (all): rtl/vbp_demap.sv:286: '~queue_empty | current_valid' inverted, in the logic of u_demap.busy
            note: survivor 18 (all): rtl/vbp_agu.sv:38: bit 8 of 'value - {1'b0, modulus}' stuck at 0 in 'value = value - {1'b0, modulus};', in the logic of u_agu.reduced_a
            note: survivor 26 (all): rtl/vbp_tile.sv:63: test_mode stuck at 0 as the condition of 'test_mode ? ~rst_n : ~reset_n_q', in the logic of u_agu.reset
            note: survivor 29 (all): rtl/vbp_tile.sv:69: busy stuck at 1 in 'lane_enable | busy', in the logic of lane_enable_q
            note: survivor 102 (control): rtl/vbp_agu.sv:263: u_agu.reset stuck at 0 as the condition of 'setup_cycle <= '0;', in the logic of u_agu.setup_cycle

The top's draw left these survivors::

            note: survivor 3 (all): rtl/vbp_clock_gate.sv:8: u_arbiter.g_return[0].u_return.u_bank_gate.test_enable inverted at pin SE of u_tile3.u_demap.u_m2_gate.u_icg
            note: survivor 21 (all): rtl/vbp_clock_gate.sv:8: u_arbiter.g_return[0].u_return.u_bank_gate.test_enable inverted at pin SE of u_tile1.u_agu.u_start_gate.u_icg
            note: survivor 92 (control): rtl/vbp_demap.sv:286: u_tile4.u_demap.llr_valid stuck at 1 in '~queue_empty | current_valid | m1_valid | m2_valid | llr_valid', in the logic of u_tile4.u_demap.busy
            note: survivor 94 (control): rtl/vbp_agu.sv:283: u_tile4.u_agu.setup_cycle[5] stuck at 1 as the condition of 'offset_product_q <= offset_product;', in the logic of u_tile4.u_agu.offset_product_q

The default draw, which sign-off judges, passes at both levels, so this is not a sign-off item, but it shows where
the bench is weak. From reading the RTL, not proved by a tool:

- Survivors 3, 21, 29 and 92 only hold a clock gate open. Holding a gate open changes power and no port, so no
  test at the block's ports can catch them; the bench does not measure power.
- Survivors 0 and 9 change a tile's ``busy``, which keeps the tile's clock gate open while it holds work. Where they
  drop ``busy`` while work is pending, the gate closes only if the lane enable and the step on the bus are low as
  well. No test yet holds a lane out of the mask while its returns are still in flight at those moments, so it is
  open whether they can reach a port.
- Survivor 18 changes the modulo reduction only where the difference has bit 8 set, that is with a modulo length
  above 256 whose reduction of the block start carries into bit 8. The modulo cases of ``test=modes`` had no length
  between 100 and 4,096 (4,097 and 8,191 are beyond the range). They now also run lengths 300, 1,000 and 2,731
  (``model/gen_cases.py``), and with them the same draw catches survivor 18: the tile's ``--seed 1`` mutants check
  passes with 26 of 30 caught (86.7%), four survivors left. The default draws still pass at both levels with those
  cases (below).
- Survivor 26 matters only with ``test_mode`` high. It then takes the tile's reset from the register behind
  ``rst_n`` instead of ``rst_n`` itself, one cycle later at each edge. The bench run ``test_reset`` resets the core in
  test mode for 8 and 6 cycles and then writes and reads registers, which a shift of one cycle does not disturb. A
  test that uses a tile in the first cycle after ``rst_n`` rises in test mode could show it.
- Survivor 102 (control class) leaves the address generator's 12-stage set-up shift register uncleared by reset. A
  core reset lasts at least 16 cycles, in which the register shifts empty, so this looks unreachable at the ports.
  Survivor 94 (control class) loads the offset product in every cycle instead of the sixth of the set-up. It has
  not been analysed.

The tile's default draw
-----------------------

The tile's own mutants check, in the default draw that sign-off judges, passes with 27 of 30 ``all`` mutants caught
(90%, bar 85%) and 16 of 20 ``control`` mutants (80%, bar 70%), in the release run of top run 16. Its survivors were
not listed before::

    survivor 6 (all): rtl/vbp_lane_ctrl.sv:296: u_lane_ctrl.read_pointer[0] stuck at 1 in 'write_pointer == read_pointer', in the logic of u_lane_ctrl.queue_empty
    survivor 10 (all): rtl/vbp_agu.sv:80: u_agu.start_wraps stuck at 0 as the condition of 'start_wraps ? 9'd0 : {6'd0, lane_offset} + 9'd1', in the logic of u_agu.next_block_index
    survivor 16 (all): rtl/vbp_demap.sv:286: u_demap.busy stuck at 1
    survivor 90 (control): rtl/vbp_lane_ctrl.sv:182: u_lane_ctrl.queue_empty stuck at 0 in '~queue_empty', in the logic of u_lane_ctrl.busy
    survivor 97 (control): rtl/vbp_agu.sv:289: u_agu.reset stuck at 0 in 'address_advance | setup_busy | reset', in the logic of u_agu.u_running_gate.enable
    survivor 106 (control): rtl/vbp_lane_ctrl.sv:153: 'op_code != WAIT' stuck at 1, in the logic of u_lane_ctrl.participates
    survivor 108 (control): rtl/vbp_lane_ctrl.sv:182: 'decode_valid | address_valid | req_valid' stuck at 1, in the logic of u_lane_ctrl.busy

Survivors 16, 90 and 108 hold a tile's ``busy`` high, and 6 changes the queue's empty flag, which feeds only
``busy``: they keep the tile's clock gate open, which changes power and no port. Survivor 97 opens the address
generator's running gate under reset as well, which no port sees either. Survivor 10 acts only in blocked order
when a lane's first element is the last of its block (``lane_offset`` equal to the step count, so a count of at most
7). The lane then wraps in its first step, and the block index that follows is the count plus one instead of 0. It
counts up from there and never equals the count again, as the original never reaches it in the count steps that
remain, so no later step wraps in either and the positions agree; the index is nine bits wide and stays under 16.
Survivor 106 lets a lane take part in a ``WAIT`` and has not been analysed. These were read from the RTL and not
proved by a tool, and all stay listed.
