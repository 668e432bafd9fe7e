Design review
=============

Before design work started, the plan was reviewed by reviewers who had no part in it and were given only the
specification's requirements and the plan. Each fault was reported with a case that fails when worked through the plan
step by step, and the plan was then fixed. The Architecture document is the fixed plan. Findings R1 to R8 are serious
and R9 to R17 minor. A second review of the plan gave R18 to R22.

The last column names the test or run that covers each finding, and every cover has been run. Bench runs are named by
their ``test`` plusarg. All twelve bench entries pass in sign-off's bench check of top run 16 at both levels (``signoff run --release``,
commit 5c133d1, whose tile is that of tile run 12), with ``RF_ENTRIES`` 8, and sign-off's gate-level simulation passes
at both levels in that run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An eight-lane QPSK ``DEMAP`` sends one beat per cycle when ``llr_tready`` falls. Issue stops a cycle or two
       later, but about 14 steps are already between the broadcast register and the collector, which can hold one. The
       rest of the LLRs are lost.
     - serious
     - A ``DEMAP`` step is issued only against credits for its bytes in a 20-beat LLR FIFO.
     - ``test=demap``, with ``llr_tready`` low for 300 to 450 cycles at a time and with random back-pressure, at
       every order, counting all LLRs.
   * - R2
     - An eight-lane ``LOAD`` into r3 is followed at once by an operation with mask 0x03. Lanes 2 to 7 lose their
       clock with up to 14 steps in flight, their returns meet an unclocked T register, and the frozen steps resume
       inside a later operation.
     - serious
     - The sequencer counts steps in flight per lane. A root gate is open while its lane is in the mask, has steps in
       flight or is in reset.
     - ``test=masks``, with mask changes right after loads, multiply-accumulates and demaps, then an eight-lane
       operation that checks all lanes.
   * - R3
     - With lanes 2 to 7 gated, a ring write to ``MOD_LENGTH`` reaches lanes 0 and 1 only, and a later eight-lane
       modulo ``LOAD`` uses two lengths. A core reset in the same state clears nothing behind the closed gates, so stale
       valid bits survive it.
     - serious
     - The tile's configuration registers have a separate gate, opened by the write strobe, ahead of the root gate.
       Reset opens all gates and is held for 16 cycles.
     - ``test=masks`` (configuration write with lanes off, then an eight-lane operation) and ``test=resets`` (core reset
       with lanes gated, then an access in the first cycle after it).
   * - R4
     - A ``MUL`` writes its rounded results to memory at E5, nine cycles after its loads. A gather of the same words
       issues at once, because only register writes are scoreboarded, and reads the old data. From step 10 on, the lane
       also needs two memory requests per cycle.
     - serious
     - Results go only to the register file or the demapper. Memory is written only by ``STORE``, which requests at A.
     - ``test=conflicts``, with a ``MUL``, a ``STORE`` and a gather of the same words back to back, against the model.
   * - R5
     - Blocked order is applied to bit-reversed mode alone. After a bit-reversed load, lane 1 holds element 8 at step 0
       where a linear load puts element 1, so 56 of 64 products pair the wrong elements. No pair of modes gives FFT
       order.
     - serious
     - Element order, interleaved or blocked, is a field of each operation in all modes. A reorder is a bit-reversed
       ``LOAD`` and a linear ``STORE``, both blocked.
     - ``test=modes``, with FFT reordering for N = 64, 128 and 4096 against the model and no replays in blocked linear
       and bit-reversed steps.
   * - R6
     - Two 16-QAM elements 6 dB apart after equalization need LLRs of 1 and 4 for the amplitude bit. Scaling the
       symbol onto one fixed threshold set flips the second bit or loses the difference.
     - serious
     - The demapper works on the unit-scale symbol with fixed thresholds and multiplies two metrics per cycle by a
       per-element reliability.
     - ``test=demap``, with the reliability varying per element at each order, bit-exact against the model.
   * - R7
     - The 256-QAM recursion needs three dependent 17-bit absolute differences, about 1140 ps at SS, and saturation
       about 170 ps more, against about 1000 ps of usable stage.
     - serious
     - Regions are found by parallel comparisons, and the demapper spans four stages (M1 to M4).
     - Placed timing of the tile at SS, in which the demapper's worst path (``u_demap/current`` to
       ``u_demap/m1_metric_i``) kept +133.0 ps (tile run 6), and sign-off's setup check on the routed tile at every
       corner, +42.7 ps at SS in tile run 11 and +38.7 ps in tile run 12, which the tile of top run 16 repeats. The
       records of the routed tiles do not list the demapper's own paths.
   * - R8
     - A 68 um tile of about 1,800 flops and 20,000 gates needs about 2,870 um² at synthesis and 3,280 to 3,770 um²
       after scan, clock tree and repair, which is 71% to 82% of 68 x 68 um against the 58% target.
     - serious
     - The tile starts at 78 x 78 um and is sized from the first scan netlist. The top starts at 366 x 240 um.
     - The first synthesis (tile run 1: 27,797 cells and 3,006 flops, above the review's estimate), the outline set
       from the scan netlist (tile run 8) and then from the routed area (tile run 10), and the utilization script on
       the routed 80.46 um tile: 58.2% in tile run 11, and 58.3% in tile run 12 as ``make checks`` measured it in
       top run 16. Sign-off's goals check passes on both outlines (Outline goals, in the run records), and again in
       top run 16 (the tile's die 6,473.8 um² with a goal of 6,475 um², the top's 92,141 um² with a goal of
       92,150 um²).
   * - R9
     - The sequencer, configuration and ring registers of the top were ungated, which leaves 80% to 84% of the top's
       flops behind gates against 92%.
     - minor
     - Configuration registers are gated by write enable and the sequencer's operation registers by issue. Each level
       is held to 92%.
     - The gated-flop script at each level (``make checks`` in top run 16): 99.9% in the tile and 97.5% at the top.
   * - R10
     - A tile's own drop is about 0.2%, while the top, fed from bumps 50 um apart, drops about 2 to 2.5%. The
       plan's split of the 3% did not follow these figures.
     - minor
     - 0.5% goes to the tile and 2.5% to the top, with feed points on the M9 straps under each bump pad.
     - Sign-off's ``ir`` check at both levels: 0.15% on VDD and 0.23% on VSS against 0.5% in the tile (tile run 12,
       repeated in top run 16), and 1.25% on VDD and 1.29% on VSS against 2.5% at the top, fed at the modeled bump
       pads (top run 16).
   * - R11
     - A skid of two entries covers one register each way. A stage added in the band puts one more request in flight,
       and the third request overwrites an entry.
     - minor
     - The skid depth is the number of cycles from the arbiter's decision to the tile's hold, plus one (three entries).
     - The Murphi pipeline model (``make model``), which holds with three entries and fails with two (Model checking
       document), and ``test=conflicts`` with all lanes on one bank.
   * - R12
     - Lanes 0 and 4 of a ``DEMAP`` step meet on one bank. Lane 4's data arrives a cycle after the others', while the
       LLR collector and the scoreboard expect whole steps.
     - minor
     - A step's returns go to all tiles in the same cycle, once its last lane is granted.
     - ``test=conflicts`` and ``test=sample``, with conflicts and reservations during multiply-accumulates and demaps.
   * - R13
     - For the 16-QAM sign bit at y = 3, max-log gives 8(y − 1) = 16 and the usual recursion 4y = 12, so the two
       definitions in the plan disagree.
     - minor
     - The demapper gives exact max-log LLRs by region, as defined by the reference model.
     - The reference model's self-test at every region boundary of every order (``python3 model/vbp_model.py
       --self-test``, run by ``make ci``), which reports no failure in the bench checks record.
   * - R14
     - A ``SAMPLE`` stream has no way into the banks, because the bank mux has inputs for the eight lanes only.
     - minor
     - Each bank mux is 9:1, with the sample writer as the ninth input.
     - ``test=sample``, with the stream written while lanes load and store.
   * - R15
     - A two-lane 64-QAM ``DEMAP`` step gives 12 LLRs, and the last beat of the operation cannot mark its valid bytes.
     - minor
     - LLRs are packed across steps, and ``llr_tkeep`` marks the bytes of the last beat.
     - ``test=demap``, with masks and lengths that leave a partial last beat.
   * - R16
     - A ring write is accepted just before a core reset and lands in the core after the reset has ended.
     - minor
     - The ring node's view of the core reset clears asynchronously with ``rst_n`` and the core reset, and the node
       drops a write that is still crossing.
     - ``test=resets``, with a ring write at the moment of a core reset.
   * - R17
     - A ``LOAD`` meets bank conflicts and a dependent ``MAC`` follows. Latency counters that run through stall cycles
       release the ``MAC`` before its data is written.
     - minor
     - The counters count only cycles in which the pipeline advanced.
     - ``test=conflicts``, with a conflicted load followed by a dependent multiply-accumulate.
   * - R18
     - The plan demaps the unit-scale symbol. In Q1.15 the outer 256-QAM level of a unit-power constellation is
       15/√170, about 1.15, which does not fit.
     - minor
     - Already handled by the demapper's grid. The rounded symbol carries the points at (2\ *i* + 1)·\ *A* with
       *A* = 2\ :sup:`15 − m/2`, so the outer level is 30720 and its threshold 28672.
     - ``test=qam_points`` (in the bench entry ``test=demap,qam_points,blocked_demap``), every noise-free point of every
       order against its TS 38.211 bits and exact LLR.
   * - R19
     - The LLR credits count bytes, but a partial last beat fills a whole FIFO entry. Twenty one-element QPSK
       ``DEMAP`` operations under ``llr_tready`` low take 40 bytes of credit and 20 entries, so the next ones overflow
       the FIFO.
     - minor
     - Already handled by the sequencer, which charges the last step of a ``DEMAP`` up to the end of its beat.
     - ``test=llr_partial`` (in the entry ``test=masks,empty_mask,llr_partial``), 25 one-element QPSK ``DEMAP``
       operations under ``llr_tready`` low and 48 more under random back-pressure, counting every LLR.
   * - R20
     - A ``DEMAP`` of *K* steps in blocked order sends at step 0 the LLRs of elements 0, *K* + 1, 2\ *K* + 2 and so
       on, so the stream is not in element order and the decoder cannot use it.
     - serious
     - ``DEMAP`` is defined only in interleaved order. The sequencer drops a blocked ``DEMAP`` at the head of the queue
       like an empty mask, with no LLR, no credit and no effect.
     - ``test=blocked_demap`` and the reference model's self-test.
   * - R21
     - ``rst_n`` falls just before a ``clk`` edge. The synchronizer's output, used as a synchronous reset, changes
       inside the setup window of the hold counter and of the core reset register, which can go metastable and fan
       out to every core flop, clock-gate enable and port.
     - serious
     - Two flops without a reset (``vbp_sync``) resample the synchronizer's output in each domain before the hold
       counter and the ring node, so both edges of each reset are synchronous. The ports' reset latencies are given
       under Resets in the Interface.
     - ``test=reset_assert`` (in the entry ``test=resets,reset_assert,ring_reset_write,test_reset``), port latencies
       with ``rst_n`` falling 300 ps before an edge in mid-traffic, and ``make reset-sim``, in which no control output
       is unknown after reset (134 core cycles judged in top run 16).
   * - R22
     - A ring write is crossing when ``rst_n`` pulses low for less than a cycle. A node that only drops writes it sees
       crossing during a long reset could let this write land after the reset.
     - minor
     - Already handled. The node's view of the core reset clears asynchronously, so it drops its request even for a
       core reset shorter than a ``ring_clk`` cycle, the core stays in reset for at least 16 cycles after the resampled
       release, and the configuration unit ignores a request until it has seen the synchronized request low.
     - ``test=ring_reset_write``, a ring write crossing through a 12-cycle and a sub-cycle ``rst_n`` pulse, five times
       each, ``test=ring_core_reset``, 128 writes around pulses of 1 to 8 cycles, and ``test=ring_slow_reset``, 48 writes
       with ``ring_clk`` at 50 ns.

The review also worked through the eight multiply-accumulates per cycle, the six-cycle gather, grant order and merged
reads, accumulator headroom, the arbiter loop and the far-bank request path, the SRAM read through the return mux, port
budgets, pin counts, insertion delay, idle and two-lane power, the SLVT share, scan chain lengths and a ring reset
alone, and found no fault in them.