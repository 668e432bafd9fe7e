Model checking of the memory arbiter
====================================

The conflict, replay, stall and reservation rules of the sample memory were checked with the Rumur model checker before
the arbiter RTL was written. Two Murphi models in ``model/`` describe the rules at two levels. The message model follows
the requests, grants and returns between the tiles, the arbiter, the banks, the return registers and the sample writer, and
treats every message that its receiver does not expect as an error. The pipeline model follows the same rules clock by
clock through every register between the sequencer and the tiles' return capture. ``make model`` runs both. Each verifier
is compiled with ``-O2 -mcx16``, runs on four threads, and fails if it finds an error or runs for more than five minutes.

.. list-table:: Models and runs
   :header-rows: 1
   :widths: 22 34 14 12 18

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``arbiter_messages.m``
     - 3 lanes, 2 banks of 2 words, 2 queued steps, 3 steps in flight per lane
     - 890,112
     - 9 s
     - no error, liveness holds
   * - ``arbiter_pipeline.m``
     - 3 lanes, 2 banks of 2 words, skid of 3 steps
     - 2,688,832
     - 56 s
     - no error

Three lanes and two banks of two words are the smallest size at which a lane can be granted with a reading winner while a
third lane is replayed, two lanes can write one word, and the writer can hold one bank while a lane is served on the other.
The bank and row types are scalarsets, so states that differ only by a renaming of banks or rows are stored once. Fields
that hold no live value (a request of a lane that has been served, the tag of an empty stage, the data of a delivered
return) are undefined, so that states differing only in dead values are not counted twice.

Message model
-------------

The tiles send a step as one message carrying its lane mask, because all lanes of a step send their requests in the same
cycle. The arbiter keeps one step in its slot and holds the rest in order. A round is one arbitration cycle. In a round
every requesting lane and the writer send their grants to the bank mailboxes, pending lanes stay in the slot for the next
round, and the arbiter sends the tiles a stall message when a lane first stays pending and a release message when the
pending set empties. A bank that already holds a grant accepts a second one only for a read of the same word. The round
retires when the banks, the writer and the tiles have taken its messages, and a finished step then returns to all of its
lanes at once.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Error raised when
   * - Ownership
     - A bank receives a second grant in one round other than a read of the winner's word, or the writer and a lane
       meet on one bank
   * - Data
     - A merged read is of another word, a read follows a write of its own step, or a word written by several lanes of a
       step does not end with the highest lane's write
   * - Returns
     - A return reaches a lane without a request, a reading lane returns without its data, data is held for a lane
       outside the step, or a return register receives data while it still holds an undelivered word
   * - Stall
     - The tiles receive a stall while held or a release while running
   * - Writer
     - The writer receives a grant without a beat
   * - Progress
     - Some reachable state cannot reach the state in which every step has returned and the writer is idle (liveness)

Pipeline model
--------------

One rule firing is one clock cycle. The model holds the sequencer's operation register, the tile's decode and address
stages and request register, the registered stall and the tile's registered copy of it, the skid, the slot with its
pending mask, the R stage, the bank outputs, the return registers and the registered return valid. The tile stages and
the sequencer follow the stall protocol of the Interface document (section Lane tile). Each step carries a tag that is
invisible to the hardware, and each bank output carries the tag of the step that read it.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Error raised when
   * - Order
     - A return is not the oldest step outstanding, or a step is returned twice or lost
   * - Data
     - A return register holds the data of another step when its step returns, or a return register is loaded from a
       bank that was not read in the previous cycle
   * - Ownership
     - Two accesses other than one merged read reach a bank in a cycle, or a lane is granted a bank reserved by the writer
   * - Flow control
     - A request arrives at a full skid, or a step is broadcast while the decode stage holds
   * - Bound
     - More than 4 steps of a lane lie between the request register and the return register
   * - Progress
     - A cycle with a pending lane grants neither a lane nor a reserved writer, or the model reaches a state whose only
       successor is itself

What the models leave out
-------------------------

In the message model a writer group is one bank and a beat is one word, and the words written by the writer are not
modelled, because the order between the writer and the lanes on one word is free. The reservation is raised after one
round of waiting in place of 8 cycles, and the path by which 3 queued beats reserve at once is not modelled. The tiles
take each stall message before the next round retires, and the number of steps in flight after a stall is covered by the
pipeline model instead.

In the pipeline model every lane takes part in every step, a lane without an access standing for a lane outside the
mask. Memory contents are not modelled, only the tags of the data that a read returns. A waiting beat keeps its
reservation, the next beat goes to the other bank, and the reservation may be raised in any cycle, which allows more
blocking than the writer can cause. Core reset is in neither model.

Decisions
---------

These rules were fixed while the models were written, and the RTL follows them.

1. The skid is one queue of steps shared by all lanes. An entry holds the step's lane mask and each lane's request, and
   a step enters and leaves the skid and the slot as a whole. Separate queues per lane would pair requests of different
   steps whenever two steps have different masks.
2. The skid holds 3 steps (derivation below).
3. ``arb_stall`` is high in the cycle after every cycle in which a lane of the slot's step stays pending. A step that
   stays c cycles in the slot raises it for c − 1 cycles.
4. ``rsp_valid`` is high two cycles after the cycle in which the step's last lane is granted. Without a conflict a
   request with ``req_valid`` high in cycle X returns in cycle X + 3.
5. One return register per lane is enough. A lane's next read is granted at the earliest in the cycle after its step's
   last grant, so its data reaches the return register at the clock edge at which the tile takes the previous return.
6. A return register is loaded only in the cycle after its lane was granted a read, and a bank's output is used in no
   other cycle.
7. Reads merge only with a reading winner of the same word, and writes never merge. Lanes on one bank are therefore
   served in ascending lane order, and a word written by several lanes of a step ends with the highest lane's data.
8. The steps that the tiles send are all reads or all writes, and the models generate no other kind.
9. The writer is granted its group when ``writer_valid`` is high and either ``writer_reserve`` is high or no lane in the
   slot requests a bank of the group. While both are high, lanes that request a bank of the group are pending, and the
   writer is granted in that same cycle. ``writer_reserve`` without ``writer_valid`` has no effect.
10. The pending set loses at least one lane in every cycle except one in which the reserved writer holds the bank of
    every pending lane. Because consecutive beats go to consecutive groups, a lane is held by a reservation for at most
    one cycle in four while the writer streams.
11. A step whose lanes make no memory access leaves the slot in its first cycle and returns like a read.

Derived sizes
-------------

The arbiter decides in cycle t that a lane stays pending. ``arb_stall`` is high in t + 1, the tile's copy is high in
t + 2, and in t + 2 the tile holds its stages, so ``req_valid`` is low from t + 3 on. Requests still arrive at the ends
of t, t + 1 and t + 2 while the slot takes none, so the skid needs 3 entries, the 2 cycles from decision to hold plus one.
The occupancy after cycle c is at most the number of pending cycles among c − 2, c − 1 and c, so it never exceeds 3.
Every added register stage between the slot and the tile's stall copy adds one entry.

A lane has at most 4 steps in flight, counted from the cycle in which a step's ``req_valid`` is high to the cycle in
which its ``rsp_valid`` is high, both included. The pipeline model proves this bound and fails with a limit of 3. In a
conflict-free stream the four are the steps in the request register, the slot, the R stage and the return register. A
stall stops requests for as many cycles as the slot waits, so the count does not grow. The Interface document promises
at most 8, which leaves room for 4 added register stages in the band.

Counterexamples
---------------

Each counterexample below is a test of the testbench. The first two come from the rules as first written, the last two
from variants that drop a rule of the stall protocol.

**Skid of two entries overflows.** With a skid depth of 2 the pipeline model fails in the eighth cycle. Steps are issued back
to back from reset. The first step has lanes 0, 1 and 2 writing one word of one bank, so it needs 3 cycles in the slot,
and in its third cycle the writer holds a reservation on that bank, so lane 2 waits a fourth cycle. The slot is pending
for 3 consecutive cycles, and the third request that arrives meanwhile finds the skid full. With eight lanes the same
overflow needs no writer. Test: a ``LOAD`` or ``STORE`` in indexed mode in which lanes 0 to 3 of one step address four
different words of one bank (for example 0x005, 0x015, 0x025 and 0x035) and lanes 4 to 7 are conflict-free, followed by
at least three conflict-free steps at full rate, and the same with three lanes on one bank while a sample stream reserves
that bank's group in the step's third cycle. Every lane must return every step once, in order and with the right data,
and the conflicting step must take 4 cycles.

**Reserved writer and lanes wait on each other.** If the writer is granted only when no lane requests its group, as the
rule first read, a lane that requests a bank of a reserved group is pending and still counts as a request, so neither
proceeds. The pipeline model reports no progress in the first cycle of such a reservation, and the message model finds
a state from which nothing can return. Decision 9 resolves it. Test: a sample stream whose head beat waits 8 cycles
because every step requests a bank of its group (for example a unit-stride ``LOAD`` whose steps cover the group's banks),
and a stream that queues 3 beats while lanes request the head beat's group. In every cycle in which ``writer_valid`` and
``writer_reserve`` are both high, ``writer_grant`` must be high, and both the stream and the operation must complete.

**Step issued while decode holds.** If the sequencer drives ``op_valid`` in a cycle that follows a cycle with
``arb_stall`` high, the tile's decode stage is holding and the step is lost. Test: an assertion that ``op_valid`` is
never high in a cycle after one in which ``arb_stall`` was high, checked through conflict runs.

**Held request sent twice.** If the request register keeps ``req_valid`` high while it holds, the held step is
requested again and the skid overflows. Test: an assertion that each lane sends exactly one ``req_valid`` pulse per step
and receives exactly one ``rsp_valid`` pulse per request, checked through conflict and reservation runs.
