Interface
=========

Timpanogos-VBP is controlled by 64-bit operations written into its operation queue. Each operation runs over a vector in
lockstep on the eight lanes, one element per lane per step. Samples arrive on a 128-bit AXI4-Stream input and are written
into the sample memory, and demapped LLRs leave on a 128-bit AXI4-Stream output. Configuration registers are written over a
daisy-chained register ring in its own clock domain.

Top-level ports
---------------

Every port except the ring ports is synchronous to ``clk``. The ring ports are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1176 ps) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``opq_valid``
     - in
     - 1
     - Operation valid
   * - ``opq_ready``
     - out
     - 1
     - Operation queue can take an operation
   * - ``opq_data``
     - in
     - 64
     - Operation word (see Operations)
   * - ``opq_idle``
     - out
     - 1
     - Block is idle (see Idle)
   * - ``sin_tvalid``
     - in
     - 1
     - Sample beat valid
   * - ``sin_tready``
     - out
     - 1
     - Sample writer takes the beat
   * - ``sin_tdata``
     - in
     - 128
     - Four 32-bit words, word *i* in bits 32\ *i* + 31 to 32\ *i*
   * - ``sin_tlast``
     - in
     - 1
     - Accepted and not used
   * - ``llr_tvalid``
     - out
     - 1
     - LLR beat valid
   * - ``llr_tready``
     - in
     - 1
     - Consumer takes the beat
   * - ``llr_tdata``
     - out
     - 128
     - Sixteen bytes, byte *j* in bits 8\ *j* + 7 to 8\ *j*
   * - ``llr_tkeep``
     - out
     - 16
     - Valid bytes of the beat, always the lowest ones
   * - ``llr_tlast``
     - out
     - 1
     - Last beat of a demap operation
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - 1
     - Ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - Ring word valid, one ``ring_clk`` cycle after the input
   * - ``ring_out_data``
     - out
     - 16
     - Ring word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - Takes both resets straight from their ports
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held low.

Resets
------

Each reset port enters its own clock domain through a two-stage synchronizer that clears asynchronously, and two more
flops resample the synchronizer's output, so the logic sees both edges of the reset synchronously. The core then stays in
reset for 16 more ``clk`` cycles, so that the reset passes every register stage and every clock gate is open while it does.

The latencies below count rising edges of the port's clock from the change of the reset port, edge 1 being the first edge
after it. A change that falls inside the setup window of an edge can be counted from the following edge. ``clk`` must run
while ``rst_n`` is low for at least 4 cycles for the ports to show their reset values before ``rst_n`` rises. A shorter
pulse, even one between two edges, still resets the core completely, and the ports then follow the fall's edges
counted from its fall and the rise's counted from its rise.

.. list-table:: Reset latencies
   :header-rows: 1
   :widths: 42 14 44

   * - Event
     - Clock
     - Edge
   * - ``rst_n`` falls
     - ``clk``
     - ``opq_ready``, ``sin_tready``, ``llr_tvalid`` and ``opq_idle`` are low after edge 4 and stay low until the core
       leaves reset
   * - ``rst_n`` rises
     - ``clk``
     - ``opq_ready`` is high after edge 22, so edge 23 takes the first operation. ``sin_tready`` and ``llr_tvalid`` stay
       low until a ``SAMPLE`` or ``DEMAP`` taken after the reset raises them
   * - ``rst_n`` falls
     - ``ring_clk``
     - The ring node sees the core in reset (``STATUS`` bit 0 low) and refuses writes from edge 1
   * - ``rst_n`` rises
     - ``ring_clk``
     - Counted from ``clk`` edge 21 after the rise, ``STATUS`` bit 0 is high after ``ring_clk`` edge 2, so edge 3 can
       take a write
   * - ``ring_rst_n`` falls
     - ``ring_clk``
     - ``ring_out_valid`` is low after edge 3 and stays low until the node leaves reset. The node still takes the words at
       edges 1 and 2
   * - ``ring_rst_n`` rises
     - ``ring_clk``
     - Edge 5 takes the first word. Words from edge 3 after the fall to edge 4 after the rise are dropped

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the operation queue, the sequencer, the lane pipelines, the arbiter slots, the sample writer with its FIFO,
       the LLR packer with its FIFO and the configuration registers. The ports follow the latencies above. Beats and
       operations not yet taken are not taken. Sample memory, register-file and accumulator contents are not cleared.
       ``ACCREAD`` and a ``MAC`` without clear use the accumulators' values from before the reset. The ring node refuses
       every write (no acknowledge) while it sees the core in reset (``STATUS`` bit 0 low), from the fall of ``rst_n``
       as the latencies above give. A ring write that the node accepted before ``rst_n`` fell and that had not landed
       by then (its frame still arriving, or crossing into the core) never lands, for any length of ``rst_n`` low and
       any ``ring_clk`` frequency: the node drops it, or the reset clears the register if the write reached it first.
       Every write that the node accepts after the fall lands.
   * - ``ring_rst_n`` alone
     - Clears the ring node. The core registers keep their values. A frame still in progress at edge 3 is lost, and its
       words that had not yet been forwarded are not forwarded. A write that is crossing into the core when the ring
       reset asserts lands once or not at all. A write whose last word arrives at edge 1 or 2 lands once or not at all,
       like one that is crossing.

The first ``clk`` cycle in which ``opq_ready`` is high can take an operation, and the first cycle in which ``sin_tready`` is
high can take a beat.

Operations
----------

An operation is taken when ``opq_valid`` and ``opq_ready`` are both high. The queue holds four operations. An operation
with steps moves to the sequencer's operation register when it starts, so a fifth can wait there. ``WAIT`` and
``SAMPLE`` wait at the head of the queue. Operations complete as if they ran one after another in queue order, with one
exception: the sample writer runs beside earlier and later operations (see Ordering).

.. list-table:: Operation word
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``opcode``
     - Operation class (table below)
   * - 60:53
     - ``mask``
     - Lane mask, bit *l* for lane *l*
   * - 52:51
     - ``mode``
     - Address mode: 0 linear, 1 modulo, 2 bit-reversed, 3 indexed
   * - 50
     - ``order``
     - Element order: 0 interleaved, 1 blocked
   * - 49:38
     - ``base``
     - Base word address
   * - 37:30
     - ``stride``
     - Unsigned stride (linear, modulo). In bit-reversed mode bits 33:30 give the width *w*
   * - 29:21
     - ``count``
     - Number of steps less one, so *K* = ``count`` + 1 steps and *N* = 8\ *K* elements
   * - 20:16
     - ``rd``
     - Destination register
   * - 15:11
     - ``ra``
     - Index register (indexed mode), reliability register (demap)
   * - 10:6
     - ``rb``
     - Register operand, store data
   * - 5:2
     - ``flags``
     - Per class (table below)
   * - 1:0
     - ``shift``
     - Selects one of the four rounding shifts ``ROUND_SHIFT0`` to ``ROUND_SHIFT3``

.. list-table:: Operation classes
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Class
     - Per step *k* of lane *l* in ``mask``
   * - 0
     - ``WAIT``
     - No step. The next operation starts once every earlier operation has retired and the sample writer is idle.
   * - 1
     - ``LOAD``
     - R[``rd`` + *k*] = M[*a*]
   * - 2
     - ``STORE``
     - M[*a*] = R[``rb`` + *k*]
   * - 3
     - ``MAC``
     - ACC = ACC + M[*a*] · R[``rb`` + *k*]
   * - 4
     - ``MUL``
     - R[``rd`` + *k*] = round(M[*a*] · R[``rb`` + *k*])
   * - 5
     - ``ACCREAD``
     - One step only: R[``rd``] = round(ACC)
   * - 6
     - ``DEMAP``
     - LLRs of round(M[*a*] · R[``rb`` + *k*]) with reliability from R[``ra`` + *k*], to the LLR stream. Interleaved
       order only
   * - 7
     - ``SAMPLE``
     - No step. Arms the sample writer for *K* beats from word address ``base`` with bits 1:0 taken as 0.
       ``WAIT`` uses no field but ``opcode``, and ``SAMPLE`` only ``base`` and ``count``

R is the lane's own register file and ACC its accumulator pair. M[*a*] is the 32-bit word at address *a* of the sample
memory. ``rd``, ``ra`` and ``rb`` are register numbers, and every register number is taken modulo ``RF_ENTRIES`` after *k*
is added. ``ACCREAD`` ignores ``count``, ``mode``, ``order``, ``base`` and ``stride``.

.. list-table:: Flags
   :header-rows: 1
   :widths: 16 10 74

   * - Class
     - Bit
     - Meaning
   * - ``STORE``, ``MAC``, ``MUL``, ``DEMAP``
     - 0
     - ``rb`` is fixed: R[``rb``] at every step in place of R[``rb`` + *k*]
   * - ``MAC``, ``MUL``
     - 1
     - Conjugate the memory operand
   * - ``MAC``, ``MUL``
     - 2
     - Conjugate the register operand
   * - ``MAC``
     - 3
     - Clear: step 0 starts from ACC = 0
   * - ``ACCREAD``
     - 3
     - Clear ACC after it is read
   * - ``DEMAP``
     - 2:1
     - Modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``DEMAP``
     - 3
     - Symbol output: the rounded symbol itself goes to the stream in place of its LLRs

Flags not listed are ignored. Lanes outside ``mask`` do nothing in the operation, and their registers, accumulators and
memory words are unchanged. A ``LOAD``, ``STORE``, ``MAC``, ``MUL``, ``ACCREAD`` or ``DEMAP`` with an empty mask completes
at once and has no effect.

``DEMAP`` is defined only in interleaved order, with or without symbol output. A ``DEMAP`` whose ``order`` field is 1
(blocked) is rejected in the same way as an empty mask: it completes at once, sends no LLR, takes no LLR credit and
changes nothing. Data held in blocked order is first stored and reloaded in interleaved order.

Address generation
~~~~~~~~~~~~~~~~~~

The element *n* that lane *l* handles at step *k* follows the operation's element order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Order
     - Element
   * - Interleaved
     - *n* = 8\ *k* + *l*
   * - Blocked
     - *n* = *l*\ ·\ *K* + ((*k* + *l*) mod *K*)

Addresses are 12 bits and wrap modulo 4096. The memory is interleaved on the low address bits: bank *a*\ [3:0], row
*a*\ [11:4].

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Address *a*
   * - Linear
     - ``base`` + *n*\ ·\ ``stride``
   * - Modulo
     - ``base`` + ((``MOD_OFFSET`` + *n*\ ·\ ``stride``) mod *L*), with *L* = ``MOD_LENGTH`` from 1 to 8191 (0 reads as
       4096)
   * - Bit-reversed
     - ``base`` + *r*, where *r* is *n* with its low *w* bits reversed. *w* = ``stride``\ [3:0] from 3 to 12; other
       values read as 12
   * - Indexed
     - ``base`` + R[``ra`` + *k*]\ [11:0]

Blocked order keeps the eight addresses of a step in eight banks for linear unit stride and for bit-reversed addresses when
*N* is a power of two of at least 64. Interleaved order does so for linear unit stride. A reorder into FFT order is a
bit-reversed ``LOAD`` followed by a linear ``STORE``, both in blocked order.

Arithmetic
~~~~~~~~~~

A register or memory word holds one complex value: I in bits 31:16 and Q in bits 15:0, each a signed 16-bit Q1.15 number.
For a memory operand *x* = *a* + j\ *b* and a register operand *y* = *c* + j\ *d*, each conjugated when its flag asks, the
product is

- *P*\ :sub:`I` = *a*\ *c* − *b*\ *d* and *P*\ :sub:`Q` = *a*\ *d* + *b*\ *c*, exact 33-bit values.

``MAC`` adds *P*\ :sub:`I` and *P*\ :sub:`Q`, sign-extended, to the 40-bit accumulators ACC\ :sub:`I` and ACC\ :sub:`Q`,
which wrap modulo 2\ :sup:`40`. Note that 128 full-scale products fit without wrapping.

A conjugated −32768 is +32768 in the exact product. Steps of one operation run in order, so a step reads a register that
an earlier step of the same operation wrote.

round(*v*) takes a signed value *v* and the shift *s* selected by the operation's ``shift`` field (0 to 31). It divides *v*
by 2\ :sup:`s`, rounds half to even and saturates to the range −32768 to 32767. ``MUL`` and ``DEMAP`` round *P*\ :sub:`I`
and *P*\ :sub:`Q`, and ``ACCREAD`` rounds ACC\ :sub:`I` and ACC\ :sub:`Q`. A multiplication by the register operand
0x4000_0000 (0.5) with *s* = 14 returns the memory operand unchanged.

Demapper
~~~~~~~~

The demapper takes the rounded symbol *z* = *z*\ :sub:`I` + j\ *z*\ :sub:`Q`, with *z*\ :sub:`I` = round(*P*\ :sub:`I`)
and *z*\ :sub:`Q` = round(*P*\ :sub:`Q`). This is the equalizer's output scaled by the operation's rounding shift, two
signed 16-bit integers, and it gives exact max-log LLRs for the Gray mapping of 3GPP TS 38.211, section 5.1. With *m*
bits per symbol (2, 4, 6 or 8), each dimension carries *m*/2 bits and its constellation points lie on this integer grid at
(2\ *i* + 1)·\ *A* for integers *i* with \|2\ *i* + 1\| < 2\ :sup:`m/2`, where *A* = 2\ :sup:`15 − m/2` (16384, 8192,
4096 and 2048). The outer 256-QAM level 15\ *A* = 30720 and its decision threshold 14\ *A* = 28672 therefore fit. A point
is placed in memory as it is and demapped with the register operand 0x4000_0000 and *s* = 14 (see Arithmetic). Bits
b\ :sub:`0`, b\ :sub:`2`, ... come from *z*\ :sub:`I` and b\ :sub:`1`, b\ :sub:`3`, ... from *z*\ :sub:`Q`, as in the
standard's mapping.

For bit *i* of a dimension with value *y*, with *S*\ :sub:`0` and *S*\ :sub:`1` the points of that dimension whose bit is
0 and 1, the metric is

- *D* = (min over *s* in *S*\ :sub:`1` of (*y* − *s*)\ :sup:`2` − min over *s* in *S*\ :sub:`0` of (*y* − *s*)\ :sup:`2`) / (4\ *A*)

which is always an integer of at most 19 bits. A positive *D* favours bit value 0. With the reliability *q*, the unsigned
value in bits 31:16 of R[``ra`` + *k*], the LLR is *D*\ ·\ *q* / 2\ :sup:`16`, rounded half to even and saturated to the
range −127 to 127. Each lane gives two LLRs per cycle, so a ``DEMAP`` issues one step every *m*/2 cycles.

For a noise-free point, let 2\ *k*\ ·\ *A* be the distance from the point to the nearest point of its dimension whose bit
*i* differs (*k* from 1 to 8). Then \|\ *D*\ | = *k*\ :sup:`2`\ ·\ *A*, and the LLR is
(1 − 2b\ :sub:`i`)\ ·\ *k*\ :sup:`2`\ ·\ *q* / 2\ :sup:`1 + m/2`, rounded and saturated as above. The reliability
*q* = 2\ :sup:`1 + m/2` (4, 8, 16 and 32) therefore gives the exact LLR ±\ *k*\ :sup:`2` for every bit of every point, at
most 64 in magnitude (the 256-QAM sign bit at ±15\ *A*).

In indexed mode ``DEMAP`` takes the address offset from bits 11:0 and the reliability from bits 31:16 of the same register
R[``ra`` + *k*].

With the symbol output flag the lane sends four bytes for each element in place of its LLRs: *z*\ :sub:`I` bits 7:0,
*z*\ :sub:`I` bits 15:8, *z*\ :sub:`Q` bits 7:0 and *z*\ :sub:`Q` bits 15:8, and the operation issues one step every 2
cycles. The modulation field is then ignored.

Sample input
------------

``SAMPLE`` arms the sample writer with a start address and *K* beats. Beat *j* of the stream (counted from 0) is written
as four words: word *i* of the beat to address (``base`` with bits 1:0 cleared) + 4\ *j* + *i*, which is one aligned group
of four banks. ``sin_tready`` is high while the writer is armed, has beats left to take and has room in its four-beat FIFO.
When the last beat is taken the writer is no longer armed. A ``SAMPLE`` that arrives while the writer is still armed waits
at the head of the queue until the last beat of the earlier stream is taken, and holds back the operations behind it.

``sin_tlast`` is taken with each beat and not used. The beat count alone ends a stream.

LLR output
----------

LLRs are sent in issue order: step by step, and within a step by ascending lane among the lanes in ``mask``, with the *m*
LLRs of an element in the order b\ :sub:`0` to b\ :sub:`m−1`. Because ``DEMAP`` runs only in interleaved order, this is
element order when every lane is in ``mask``. Each LLR is one byte in two's complement. Bytes fill ``llr_tdata`` from byte 0 upward, and a beat may hold
bytes of several steps. Bytes outside ``llr_tkeep`` are zero. Only the last beat of a ``DEMAP`` can be partial: ``llr_tkeep`` then marks its lowest bytes and
``llr_tlast`` is high on it. The next ``DEMAP`` starts a new beat.

The block issues a ``DEMAP`` step only against room for its bytes in a 20-beat LLR FIFO. A partial last beat takes a whole
FIFO entry, so the last step of a ``DEMAP`` is charged up to the end of its beat. With ``llr_tready`` low, 20 one-element
``DEMAP`` operations therefore fill the FIFO, and the 21st issues no step until a beat is taken. Back-pressure on
``llr_tready`` stops issue and never drops an LLR. ``llr_tvalid`` stays high until the beat is taken, and the beat does not change while it
waits.

Configuration ring
------------------

The ring carries frames of four 16-bit words on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. Frames may be
separated by idle cycles. The node forwards every word one cycle later, changed only as described below.

.. list-table:: Frame
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Meaning
   * - 0
     - 15:8
     - Hop count. A node takes the frame when it arrives with hop count 0 and forwards every header with the hop count
       less one (modulo 256)
   * - 0
     - 7:6
     - Command: 1 write, 2 read, 0 and 3 none
   * - 0
     - 5
     - Acknowledge. Set by the node that took the frame if it accepted the command, otherwise passed unchanged
   * - 0
     - 4:0
     - Reserved, passed unchanged
   * - 1
     - 15:0
     - Register address
   * - 2
     - 15:0
     - Data bits 31:16
   * - 3
     - 15:0
     - Data bits 15:0

A write is accepted when the node has no earlier write still crossing into the core and does not see the core in reset.
The node then sets the acknowledge bit and hands the register address and data to the core by a request and acknowledge
handshake through two-stage synchronizers. A write that is not accepted has no effect, and the sender can send it again. A
write to a read-only or unused address is accepted under the same rule and has no effect. A read is always accepted, and
the node replaces words 2 and 3 with the register's value. Only ``ID`` and ``STATUS`` can be read. Other addresses read
as 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - read
     - 0x5642_0001
     - Block identifier
   * - 0x0001
     - ``STATUS``
     - read
     - 
     - Bit 0: core out of reset, as seen by the node. Bit 1: a write is crossing
   * - 0x0100 to 0x0103
     - ``ROUND_SHIFT0`` to ``ROUND_SHIFT3``
     - write
     - 15
     - Bits 4:0: rounding shift *s*
   * - 0x0110
     - ``MOD_LENGTH``
     - write
     - 0
     - Bits 12:0: modulo length *L*, 0 reads as 4096
   * - 0x0111
     - ``MOD_OFFSET``
     - write
     - 0
     - Bits 11:0: modulo offset

A written value applies to every operation taken from the queue after the write has landed. An operation taken before
may use the old value, the new one, or both. The acknowledge only says that the node accepted the write, so software
that needs a write to apply to a given operation waits for ``opq_idle``, then reads ``STATUS`` until bit 1 is 0, and
then queues that operation. Writes reach every lane, including lanes whose clocks are
gated. Writes to read-only or unused addresses do not cross into the core. After a ring reset that ends inside a frame,
or a gap of any length inside a frame, the node drops the words that follow up to the next idle cycle. A dropped word
is not forwarded.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Lanes of one step on one bank, different words
     - The lowest-numbered lane is served first and the others are replayed in later cycles, one word per cycle. The step
       completes when its last lane is served. Results are the same as without the conflict
   * - Lanes of one step reading one word
     - Served together in one cycle, each lane gets the word
   * - Lanes of one step writing one word
     - The word ends with the data of the highest-numbered writing lane
   * - Sample writer and lanes on one bank
     - The writer takes its group of banks in a cycle when no lane requests any of them. After waiting 8 cycles, or with 3
       beats queued, it reserves the group. It is then served in the first cycle in which the reservation is seen, and
       lanes that request those banks in that cycle are replayed. A reservation can so add one cycle to a step
   * - Sample writer and lanes on one word
     - The order is free, whichever comes first in the queue, unless a ``WAIT`` separates them. ``WAIT`` after
       ``SAMPLE`` holds later operations until the stream is written
   * - A write and a later read of one register
     - The read sees the write (register scoreboard)
   * - A ``STORE`` and a later ``LOAD`` of one word
     - The load sees the store, since memory requests are served in issue order
   * - Results of ``MUL`` and ``DEMAP``
     - Go only to the register file or the LLR stream. Memory is written only by ``STORE`` and the sample writer
   * - Ring write and core reset
     - A write accepted before ``rst_n`` falls that has not landed never lands, and a write is refused while the node
       sees the core in reset (see Resets)
   * - Ring write and ring reset
     - A write crossing at that moment lands once or not at all

Idle
----

``opq_idle`` is registered. It is high when the queue is empty, no operation is in progress, no step is in flight, the sample writer is not
armed and its FIFO is empty, and the LLR FIFO and packer are empty. In reset it is low.

Performance
-----------

A lane completes one step per cycle when no bank conflict or reservation stalls it, so ``MAC`` completes eight complex
multiply-accumulates per cycle. A step whose lanes need *c* cycles on their busiest bank takes *c* cycles. A conflict-free
gather takes 6 cycles from address issue to register write, within the limit of 8.

The address generator holds the first step of a modulo-mode operation for 12 cycles while it reduces its offset and step
modulo *L*, and the sequencer issues no other step for 13 cycles after it. A modulo-mode operation of one step therefore
takes 12 cycles more than in linear mode, and one of more steps at most 13 more. ``DEMAP`` issues one step every *m*/2
cycles (2 for symbol output), and a ``DEMAP`` starts only after the lanes have sent every LLR of the previous one. With
every lane in ``mask`` the 20-beat LLR FIFO sustains one beat per cycle for QPSK. At the higher orders a step's beats
leave only after its last pair, which lengthens the credit loop, and the output sustains less than one beat per cycle.
The rate at these orders has not been measured in a recorded run.

Test
----

``scan_en`` opens every clock gate and shifts the 16 chains from ``scan_in`` to ``scan_out``. ``test_mode`` takes ``rst_n``
and ``ring_rst_n`` straight from their ports, past the synchronizers. Chains are built per clock domain and stitched after
placement. Chain 0 shifts on ``ring_clk`` and chains 1 to 15 on ``clk``. Their contents, lengths and inversion are listed
under Test in the Integration document.

Lane tile
---------

The tile ``vbp_tile`` is hardened once and placed eight times. Each port except ``rsp_valid`` and ``rsp_data`` is
registered inside the tile. The return is registered at the top, and the tile writes it into its register file in the
next stage (W). A broadcast step
enters the tile's decode stage, and a tile whose lane is in the operation's mask sends one request for the step to the band.
Every lane that takes part in a step sends its request in the same cycle, and the step's returns reach those lanes in the
same cycle.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the core reset, synchronized and registered at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The tile's four scan chains
   * - ``lane_id``
     - in
     - 3
     - Lane number, tied at the top
   * - ``lane_enable``
     - in
     - 1
     - Opens the tile's root clock gate. Registered beside the gate, so it must be high in the cycle before each
       ``op_valid`` in which the lane takes part. The tile keeps its own clock while it holds work
   * - ``op_valid``
     - in
     - 1
     - A step is broadcast this cycle
   * - ``op_code``, ``op_mode``, ``op_order``, ``op_base``, ``op_stride``, ``op_count``, ``op_rd``, ``op_ra``, ``op_rb``, ``op_flags``, ``op_mask``
     - in
     - 
     - The operation's fields, widths as in the operation word
   * - ``op_step``
     - in
     - 9
     - Step number *k*
   * - ``op_shift``
     - in
     - 5
     - Rounding shift *s*, resolved from ``ROUND_SHIFTn`` by the top
   * - ``cfg_valid``
     - in
     - 1
     - Configuration write to the tile
   * - ``cfg_addr``
     - in
     - 1
     - 0 ``MOD_LENGTH``, 1 ``MOD_OFFSET``
   * - ``cfg_data``
     - in
     - 13
     - Written value
   * - ``arb_stall``
     - in
     - 1
     - Registered stall from the arbiter
   * - ``req_valid``
     - out
     - 1
     - One pulse for each step in which the lane takes part
   * - ``req_access``
     - out
     - 1
     - The step accesses memory (every class with a step except ``ACCREAD``)
   * - ``req_write``
     - out
     - 1
     - The access is a write
   * - ``req_addr``
     - out
     - 12
     - Word address
   * - ``req_wdata``
     - out
     - 32
     - Store data
   * - ``rsp_valid``
     - in
     - 1
     - The return of the lane's step, one pulse for each request, in request order
   * - ``rsp_data``
     - in
     - 32
     - Read data for a read access
   * - ``llr_valid``
     - out
     - 1
     - Two LLRs (or two symbol bytes) this cycle
   * - ``llr_data``
     - out
     - 16
     - The earlier LLR in bits 7:0
   * - ``llr_last``
     - out
     - 1
     - The pair ends the lane's element
   * - ``llr_end``
     - out
     - 1
     - The pair ends the last element of its ``DEMAP``

Stall protocol. ``arb_stall`` is registered at the top and again at the tile's edge. The tile's input register of the
``op_`` bus is its decode stage. In a cycle in which the tile's registered copy of the stall is high, the decode stage, the
address stage and the request register keep their contents and ``req_valid`` is low in the next cycle, so a step is never
requested twice or lost. The top drives ``op_valid`` high only in a cycle that follows one in which ``arb_stall`` was low,
so no step arrives while the decode stage holds. Steps arrive in order, starting at step 0. After step 0 of a
modulo-mode operation the top keeps ``op_valid`` low for 13 cycles in which the pipeline advanced. The top keeps at most
four steps of a lane from the cycle of its ``req_valid`` to the cycle of its ``rsp_valid``, and the tile can hold eight.
While ``req_valid`` is low the request fields keep their values.

The band raises ``arb_stall`` in the cycle after every cycle that leaves a lane of the step pending, so a step that needs
*c* cycles in its slot holds the stall for *c* − 1 cycles. ``rsp_valid`` comes two cycles after the step's last grant, so
a conflict-free request returns three cycles after it enters its slot. A step without memory access takes one slot cycle.
Every step is all reads or all writes, and writes never merge: lanes writing one word are served in ascending order. A tile accepts returns on consecutive
cycles in every operation. A ``DEMAP`` element that arrives before the demapper has finished the previous one waits in the
tile. Lanes emit their pairs in the same cycles because a ``DEMAP`` starts only after the previous one's last pair.
