Architecture
============

Timpanogos-VBP is the vector baseband processor of a 5G base-station modem chip. It runs uplink channel estimation,
equalization and soft demapping on 16-bit complex samples, under the control of 64-bit vector operations, and it is
hardened on ASAP7 at 850 MHz (a period of 1176 ps). The design is built at two levels. The lane tile ``vbp_tile`` is
hardened once and placed eight times. The top ``vbp_top`` holds the eight tiles, a sample memory of 16 SRAM banks, the
request and return crossbars, the bank arbiter, the operation sequencer, the sample input and LLR output streams and the
configuration ring node.

The eight lanes run one operation in lockstep, one element per lane per step. Without bank conflicts a step completes
each cycle, which gives eight complex multiply-accumulates per cycle. The behaviour at the ports and registers is
specified in the Interface document, and this document refers to its sections by title.

Lane tile
---------

A tile is one lane. It contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Address generator
     - ``vbp_agu``
     - 12-bit word address in linear, modulo, bit-reversed and indexed (gather) mode
   * - Register file
     - ``vbp_regfile``
     - ``RF_ENTRIES`` entries of 32 bits, two read ports and two write ports
   * - Multiply-accumulator
     - ``vbp_cmac``
     - Four 16 x 16 multipliers, 40-bit I and Q accumulators
   * - Rounding unit
     - ``vbp_round``
     - Right shift, round half to even, saturation to 16 bits
   * - Demapper
     - ``vbp_demap``
     - Max-log LLRs for QPSK to 256-QAM, two per cycle
   * - Lane control
     - ``vbp_lane_ctrl``
     - Decode, port registers, stall hold, clock enables

The address generator gives each lane the address of the element that the operation's element order assigns to it, as
defined in Address generation of the Interface. Element order is a field of each operation and applies in all address
modes. Operations that combine vectors therefore pair element *n* of one with element *n* of the other, whatever modes
loaded them.

``RF_ENTRIES`` was planned at 16, to be set once between 8 and 32 after trial synthesis. It is 8, the size that brings
the tile nearest its planned 22,000 cells (tile run 6). Each entry holds one complex value and sits behind a separate
clock gate. One write port takes load returns at W and the other takes arithmetic results at E5. A load and a result can
therefore land in the same cycle.

The multiply-accumulator takes one operand from memory and one from the register file, and can conjugate either.
Products are 32 bits, the cross terms 33 bits and the accumulators 40 bits. The accumulate loop closes in one stage. In
a lane that does not take part, the operand registers hold their values through their clock gates. Because no gating
logic sits inside the multiplier path, operand isolation adds no delay to the multiply-accumulate.

Every result that returns to 16 bits passes through the rounding unit, and the reference model defines each of its bits.
Rounded results go to the register file or to the demapper. Memory is written only by ``STORE``, which reads the
register file at D and requests at A. Memory order thus follows issue order, and the register scoreboard orders a store
behind the result that it stores.

The demapper works on the equalized symbol after the operation's rounding shift, on a grid where the points of each
dimension lie at odd multiples of 2\ :sup:`15 − m/2`. The decision thresholds are then fixed multiples of that amplitude,
and the outer 256-QAM level and threshold fit in 16 bits. For each bit, parallel comparisons find the region of the symbol in its dimension, and the
region selects a piecewise-linear distance metric. Two metrics per cycle are then multiplied by the element's
reliability, rounded half to even and saturated to 8 bits. Two multipliers are enough because the LLR stream takes two
LLRs per lane per cycle at every order. The reliability is given per element because the post-equalization SNR varies
across resource elements. The metric and the LLR are defined in Demapper of the Interface.

Lane pipeline
~~~~~~~~~~~~~

A conflict-free step passes the stages below. Loads end at W, multiply-accumulates at E4, rounded results at E5 and
demapped steps at M4.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Place
     - Work
   * - D
     - tile
     - Operation decoded, register file read (index, store data, register operands)
   * - A
     - tile
     - Address formed, request registered at the tile edge
   * - X
     - top
     - Request in the lane's skid and slot at the middle of the band
   * - B
     - top
     - Arbitration, bank mux, SRAM access
   * - R
     - top
     - SRAM data through the return crossbar into the lane's return register
   * - T
     - tile
     - Return data registered at the tile edge
   * - W
     - tile
     - Register-file write of a load
   * - E1, E2
     - tile
     - Partial products, then products
   * - E3, E4
     - tile
     - Cross terms, then accumulation
   * - E5
     - tile
     - Round and saturate, result to the register file or the demapper
   * - M1, M2
     - tile
     - Regions and metrics, then reliability multiply
   * - M3, M4
     - tile
     - Round and saturate, then the LLR output register

Every tile port is registered inside the tile, and each path between tile and top runs from flop to flop. A bank stall
holds D, A and the request register as described under Stall protocol in the Interface, while steps past the arbiter go
on. The sequencer's latency counters count only cycles in which the pipeline advanced, so a stall cannot release a
dependent operation early.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Unit
     - Module
     - Function
   * - Sample memory
     - ``vbp_sram``
     - 16 banks of ``fakeram7_256x32``
   * - Bank slices
     - ``vbp_bank``
     - Local winner logic and the 9:1 request mux of each bank
   * - Arbiter
     - ``vbp_arbiter``
     - Lane skids and slots, grants, pending mask, stall
   * - Return crossbar
     - ``vbp_xbar_return``
     - 16:1 return mux and return register of each lane
   * - Sample writer
     - ``vbp_sample_in``
     - AXI4-Stream input, four-beat FIFO, bank group requests
   * - Sequencer
     - ``vbp_sequencer``
     - Operation queue, step issue, scoreboard, lane enables
   * - LLR output
     - ``vbp_llr_out``
     - Collector, packer, 20-beat FIFO, AXI4-Stream output
   * - Ring node
     - ``vbp_ring``
     - Frame forwarding and the crossing into the core domain
   * - Configuration
     - ``vbp_config``
     - Core registers and the broadcast bus to the tiles

Memory organisation
~~~~~~~~~~~~~~~~~~~

The sample memory is 16 single-port banks of ``fakeram7_256x32`` behind the wrapper ``vbp_sram``, 4096 words of 32 bits
(16 KiB) in all. Interleaving is low-order. The bank is address bits 3:0 and the row is bits 11:4. Consecutive words
thus lie in consecutive banks, and a unit-stride step of eight lanes touches eight banks. This organisation, interleaved
single-port banks with linear, modulo and bit-reversed (FFT) address modes, follows *Silicon IP for Programmable
Baseband Processing*, section "Memory organization". Flexible address generation over regular memory, as in
*Acceleration in Programmable Multi-Standard Baseband Processors*, sections "Radix-4 FFT/MWT" and "Interleaver", is what
the modulo, bit-reversed and indexed modes provide for FFT and interleaving orders. The network described in *Silicon IP
for Programmable Baseband Processing*, section "The Network", avoids arbitration by giving each unit a memory of its
own. Here the lanes share the banks and gather addresses depend on data, so bank conflicts are resolved by arbitration
and replay.

Arbitration
~~~~~~~~~~~

The arbiter owns eight lane slots at the middle of the band. Each slot holds one request (valid, 12-bit address, write
enable, 32-bit write data). In one cycle the arbiter forms the grants for all 16 banks and the pending mask for all
lanes, with these rules:

- The winner on a bank is the lowest-numbered lane that requests it.
- A lane that reads the same word as a reading winner is granted with it, and the word is returned to both.
- Every other lane on that bank is pending. It keeps its slot and is presented again in the next cycle.
- While any lane is pending, no slot takes a new request. This is the stall.

The pending set only shrinks, so a step with *k* lanes on one bank completes in *k* cycles and no lane starves. The
slots, the grant logic and the pending mask form a one-cycle loop and are placed together. The stall and the replay mask
reach the tiles through registers. Each lane has a skid buffer ahead of its slot to take the requests already sent when
the stall is raised. Its depth is derived under Sizes and budgets.

Each bank slice repeats the winner logic locally from the same slot registers, so that no grant has to travel from the
arbiter to the bank, and it drives its SRAM through a 9:1 mux of the eight lanes and the sample writer. The outcomes for
requests that meet are listed under Ordering and shared resources in the Interface.

Return crossbar
~~~~~~~~~~~~~~~

The return crossbar is a 16:1 mux of 32 bits for each lane, selected by the bank of the lane's grant. It carries 256
bits from 16 banks to eight lanes. Returns are aligned to the step. A granted lane's data waits in its return register
until the step's last lane is granted, and then the returns of the whole step go to the tiles in the same cycle. The
lanes stay in lockstep, and the LLR collector and the scoreboard see each step whole.

Sample writer
~~~~~~~~~~~~~

The sample writer takes the 128-bit stream into a four-beat FIFO and writes each beat as four consecutive words, which
fall in one aligned group of four banks. It requests its group as the ninth input of those four bank muxes. The rule by
which it gets the group, and the reservation that ends a long wait, are given under Ordering and shared resources in the
Interface. Ordering between the writer and the lanes comes only from ``WAIT``.

Sequencer
~~~~~~~~~

The sequencer takes operations from a four-entry queue behind the valid/ready port and broadcasts one operation at a
time to all tiles. It issues one step per cycle, or one every *m*/2 cycles for ``DEMAP``, and holds issue while the
arbiter stalls, while the scoreboard waits and while a ``DEMAP`` step has no LLR credit. The operation classes are
listed under Operations in the Interface.

The scoreboard tracks register-file writes in flight and holds an operation that reads a register until the write has
landed. Its latency counters advance only in cycles in which the pipeline advanced. The sequencer also counts the steps
in flight for each lane. A tile's lane enable is high while its lane is in the operation's mask, while it has steps in
flight, and during reset. Because the enable is registered beside the tile's root clock gate, the sequencer raises it
one cycle ahead of the first step. The sequencer also resolves the operation's ``shift`` field to a shift amount from
``ROUND_SHIFT0`` to ``ROUND_SHIFT3``.

LLR output
~~~~~~~~~~

The collector takes two LLRs per lane per cycle from the tiles, and the packer fills 16-byte beats in the order given
under LLR output in the Interface, across steps. ``DEMAP`` runs only in interleaved order, in which issue order is element
order. A ``DEMAP`` in blocked order would interleave the lanes' blocks in the stream, so the sequencer drops it at the head
of the queue, as it drops an operation with an empty mask. A ``DEMAP`` step is issued only against credits for its bytes
in the 20-beat LLR FIFO, and the last step of an operation is charged up to the end of its beat, because a partial beat
fills a whole FIFO entry. A credit returns when a beat leaves on the stream. Back-pressure therefore stops issue and drops
no LLR.

Ring node and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. Frames pass through it with one cycle of latency. A write to a core register crosses
into the core domain by a request and acknowledge handshake through two-flop synchronizers (``vbp_sync``). The ring node's
view of the core reset clears asynchronously with ``rst_n`` and with the core reset and is released through two
``ring_clk`` flops after the core reset ends, so the node refuses writes from the fall of ``rst_n`` and drops a write
that is still crossing. The
configuration unit holds the core registers and sends writes to the tiles on a registered broadcast bus (``cfg_valid``,
``cfg_addr``, ``cfg_data``). In each tile the configuration registers sit behind a separate clock gate, enabled by the
write strobe, on a branch ahead of the root gate, so a tile whose lane is off still takes all writes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1176 ps in ``func``, 10 ns in ``shift``
     - Everything except the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - Ring node

The only crossings are the ring node's write handshake and the core reset seen by the ring node, both through two-flop
synchronizers.

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are active low. Each is asserted asynchronously and released
through ``vbp_reset_sync`` in its own domain. Core flops use the synchronized reset synchronously to map to scan flops,
and the tiles receive it through a register stage. Datapath registers have no reset, and SRAM contents are not reset.
Reset opens all clock gates, because a synchronous reset does not reach a flop behind a closed gate. The synchronizer's
output falls at any moment, so two more flops without a reset (``vbp_sync``) resample it in each domain before it drives
any logic, and both edges of each reset are then synchronous. The core stays in reset for 16 cycles after the resampled
release. This covers the register stage to the tiles and the cycle that each
gate's enable register takes to open the gate, and it leaves room for reset register stages that placement may add. What
each reset alone does at the ports is given under Resets in the Interface.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` opens all clock gates through
their ``test_enable`` inputs, and ``test_mode`` takes both resets from the ports past their synchronizers. Scan is full.
Every flop is on a chain except the first stage of each synchronizer and both stages of the two reset synchronizers,
which clear asynchronously (9 flops of the top). Chains are built per clock domain and stitched by location after
placement. The table gives the chains of top run 16, whose tile is that of tile run 12 (``reports/scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 48 14

   * - Level
     - Chains
     - Clock
     - Contents
     - Flops a chain
   * - Tile
     - 0 to 3
     - ``clk``
     - All the tile's flops, in vertical stripes
     - 688 or 689
   * - Top
     - 0
     - ``ring_clk``
     - The ring node's flops
     - 45
   * - Top
     - 1 to 15
     - ``clk``
     - The 32 tile chains, three on chains 1 and 15 and two on each other chain, with the top's ``clk`` flops spread
       over chains 2 to 14 and 31 lockup latches between the trees
     - 1,912 to 2,065

The ring node's chain is chain 0, whose ports lie on the west edge beside the node. Top run 6 first stitched it as
chain 15, with its ports on the east edge 350 um away, and its scan input path missed setup by 168 ps.

Clock gating
~~~~~~~~~~~~

Clock gates are explicit ``vbp_clock_gate`` instances on ICGx1 cells. A gate near the clock root sees an early clock,
which leaves its enable less of the period. The tile's root gate is therefore driven by the lane enable register placed
beside it and clocked from the same point of the tree, and the sequencer loads that register a cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Gated registers
     - Enable
   * - Tile
     - Everything below the root gate
     - Lane enable from the sequencer
   * - Tile
     - Configuration registers, on a branch ahead of the root gate
     - Configuration write strobe
   * - Tile
     - Each register-file entry
     - Write to that entry
   * - Tile
     - Accumulators, operand registers, pipeline stages
     - Valid step in the stage
   * - Top
     - Lane slots, return registers
     - Request taken, grant
   * - Top
     - Queue and stream FIFOs, stream output registers
     - Write, beat loaded
   * - Top
     - Configuration registers
     - Write enable
   * - Top
     - Sequencer operation registers
     - Issue

Every level must have at least 92% of its flops behind a gate. The ungated flops are the synchronizers, the reset
stages, the enable registers beside the gates, and the flags, pointers and counters that can change in any cycle, such
as the arbiter's pending mask and stall, the return valid flags and the FIFO pointers. In the synthesized netlists of
top run 16 (``make checks``) they are 3 of the tile's 2,753 flops (99.9% gated) and 172 of the top's 7,015 (97.5% gated).

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile was planned to start at 78 x 78 um, with its final size set from the area of the first scan netlist and the
growth through clock tree and repair, so that it ends at 58% utilization. It is 80.46 um square from tile run 10 on
(see Sizes and budgets). All 208 signal pins, for the crossbar, the control and the clock, are on one edge, on M5, with
the clock pin near the middle of the edge. The tile routes on M1 to M6.

Top outline
~~~~~~~~~~~

The top was planned at 366 x 240 um and is 375.84 x 245.16 um (1.53:1) with the 80.46 um tile, from top run 6 on. The
tiles sit in two rows of four against the north and south edges, with 10 um channels between them (the limit is 12 um)
and 12 um margins at the west and east edges. As placed in top run 16 the channels measure 9.97 to 10.02 um
(``scripts/channels.py``). Lanes 0 to 3 form the south row from west to east, placed R0 with their pin edges facing
north. Lanes 4 to 7 form the north row from west to east, mirrored (MX) with their pin edges facing south. Every tile's
pins therefore face the band between the rows.

The band is 84.24 um high (84 um in the plan, rounded up to whole rows). Its center line holds the 16 SRAMs (8.36 x 42
um each) in eight mirrored pairs. In each pair the west macro is mirrored (MY) and the east macro is placed R0, so that
both pin edges face a shared channel of 12 um, where the two banks' slices sit. Pair *p* holds banks 2\ *p* and 2\ *p* +
1, pairs 0 to 3 west of the middle and pairs 4 to 7 east of it. The macros take 42 um of the band's height and leave a
strip of about 21 um on each side. The arbiter and the lane slots sit at the middle of the band. Each lane's return mux
and return register sit in the strip between the bank row and that lane's tile. The sample writer and the ring node are
at the west end of the band, and the sequencer and the LLR output at the east end, next to their pins. The top routes on
M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Edge
     - Pins
     - Signal pins
   * - West
     - ``rst_n``, sample input, configuration ring with ``ring_clk`` and ``ring_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` of chains 0 to 7
     - 186
   * - East
     - LLR output, operation queue, ``scan_in`` and ``scan_out`` of chains 8 to 15
     - 230
   * - North
     - ``clk``, in the channel between lanes 5 and 6
     - 1
   * - South
     - None (tile row)
     - 0

The counts are those of the abstract of top run 16, byte for byte that of top run 12, whose pins are listed by edge
and order under Pins in the Integration document. The west and east pins are on M4, within the band on each edge.
``clk`` is on M5 at the middle of the north edge, which is the point of the edge nearest to all eight tile clock pins. Chains 0 to 7 start and end on the
west edge and chains 8 to 15 on the east edge.

Power
-----

Both levels have one supply pair, VDD and VSS, always on. The tile grid has M1 and M2 rails along the rows and M5 and M6
straps, and its supply pins are on M6. The top adds M7 straps over everything and a mesh on M8 and M9, and it joins the
SRAMs by a macro grid on M5 and M6. The SRAM supply pins are on M4.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Level
     - Grid
     - Share of the 3% IR-drop limit
   * - Tile
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - 0.5%
   * - Top
     - M7 straps, M8 and M9 mesh, macro grid on M5 and M6
     - 2.5%

The drop at a tile's cells is the top's drop at the tile's pins plus the drop inside the tile, so the limit of 3% per
rail is shared out between the levels. The design review estimated the drop inside the tile at about 0.2%, while the
top's drop is set by the distance between feed points. The top is fed at points on its M9 straps under each modeled bump
pad, on a pitch of about 50 um, and not along whole straps. Sign-off measured 0.15% on VDD and 0.23% on VSS inside the
tile (tile run 12, repeated in top run 16), and 1.25% on VDD and 1.29% on VSS at the top (top run 16).

The specification takes 2.0 mW for each SRAM. Sign-off adds this to the power that the SRAM's Liberty view gives, so the
16 SRAMs draw 71.4 mW in the workload run of top run 16 (39.4 mW from the Liberty view and 32.0 mW added), and the
drops above include them. SRAM power is an
estimate, because the kit's SRAM is a placeholder whose Liberty view holds the typical corner only.

Idle standard-cell power must be at most 15% of full load and two active lanes at most 40%, both judged at SS. The
design review estimated about 5% and about 31%. On the final netlists of top run 16, in the testbench's marked
windows, idle takes 13.2% and two lanes 37.6% of the workload's 48.84 mW at SS (the Power summary). The margins are
small because the standard cells leak about ten times as much at 100 C as at 25 C, and leakage, 4.05 mW of the idle
load's 6.45 mW, does not follow the load. At TT, for reference, the same windows give 6.0% and 32.4% of 56.43 mW.

Clock tree
----------

The insertion delay of at most 595 ps and the skew of at most 100 ps hold from the ``clk`` port to every flop and SRAM
clock pin of both levels. The plan shared them out as below.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Segment
     - Insertion delay
     - Skew
   * - Top tree, ``clk`` port to the eight tile clock pins
     - 300 ps
     - 
   * - Tile tree, clock pin to the tile's flops, root gate included
     - 250 ps
     - 50 ps
   * - Tile pins and the top's sinks about the tiles' mean arrival
     - 
     - 50 ps
   * - Margin
     - 45 ps
     - 
   * - Limit
     - 595 ps
     - 100 ps

As built, the tile takes more of the insertion delay and the trunk less. The tile's flops lie on average about 304 ps
after its clock pin (sign-off's clock latency, tile runs 11 and 12), and the trunk brought the tile pins to 220.2 to
227.3 ps in top run 11 (late, SS, extracted). The tile's flops spread over 62 ps in tile run 11 and 33.7 ps in tile run
12, against the tile's 50 ps share (see below). Through both levels, top run 16 has its sinks between 474.4 and
549.0 ps at SS, a skew of 74.6 ps, and its skew is 67.3 ps at FF. Both limits are met. Top run 12 with tile run 11,
before the trees were rebuilt, had its sinks between 446.4 and 546.4 ps at SS, a skew of 100.0 ps, over the limit by
less than 0.05 ps.

The tiles' clock pins are fed by a trunk of their own. A BUFx24 below the clock pin drives a BUFx24 in the middle of the
band, which drives a BUFx24 for each half of the band, and each of those drives a BUFx16f for each pair of facing tiles,
which drives the two clock pins. The trunk's nets in the band carry a rule of 0.048 um spacing on M4 to M7, twice the
default on M4 and M5. Without a rule, global routing took the net that feeds both halves down to M2 and M3, and one half
arrived up to 50 ps after the other. A width of 0.048 um is not a legal width on those layers, which left top run 10's
detailed routing with violations on the trunk, so the rule sets spacing alone from top run 11 on. The tree builder then
builds the top's own tree, from the same root buffer to the top's flops and clock gates, with the tile and SRAM clock
pins taken off. Buffers at the root of that tree delay the top's flops towards the tiles' mean arrival at their flops,
which is the tile pins' arrival plus the middle of the insertion range in the tile's timing view, so that a path between
tile and top sees the skew of one tree, and early leaves get buffers in front of their drivers
(``flow/clock_balance.tcl``). Each SRAM clock pin is driven by a buffer of its own, hung on an ungated net of the top's
tree and padded to the top flops' mean arrival; before global routing that buffer moves beside the SRAM's clock pin, so
that the long wire from the tap is a clock net between buffers on M4 to M7 rather than the SRAM's own net among the
signals. Its inputs' hold (50 ps at every corner) is mended by hold repair at its pins. The buffer is needed because the
SRAM's clock pin loads 25 fF, as much as a leaf net's flops together: hung straight on leaf nets, four SRAMs slowed one
net of the top's tree by 113 ps. The tree builder alone would balance the tiles' internal insertion by delaying every
other sink, which put the top's flops near 750 ps in a trial on the placed top.

Placement estimates do not place the sinks closely enough for the 100 ps limit, so the clock is balanced again on
global-route parasitics, which put top run 9's registers 33 ps (standard deviation 11 ps) and its tile pins 32 to 44 ps
after their extracted arrival, the two about alike. There the trunk's pairs are padded to the latest, register clock
pins slower than 55 ps get a buffer of their own, the top's whole tree is moved by buffers in front of its root delay
until its registers' mean reaches the middle of the tiles' flop arrivals (on global-route parasitics the tile pins read
about 60 ps later than in the tree builder's estimate), and each leaf is then padded towards that middle, by as many
buffers as bring its mean nearest there, with no register more than 40 ps (late, SS) after the middle
(``flow/trunk_balance.tcl``), and once more in the global route stage ahead of its repair. Top run 12 padded only the
earliest register of each leaf above the tiles' latest flop less 80 ps, which left most of the top's registers at the
low end of the tiles' range: its flat skew was 100.0 ps, with the top's flops at 446.4 to 503.4 ps, its lockup latches
at 493.0 to 541.5 ps and the tiles' flops at 474.1 to 546.4 ps (top run 12 with tile run 11, midway arrivals at SS on
the parasitics of sign-off run top_r12). The trunk is no longer padded for a late register of the top, since in run 13's
balancing session one register at 645 ps took the trunk a buffer later and every leaf followed. Global route places the
means but not the extremes: run 9's registers read 33 ps later there than extracted on average, and up to 88 ps for
single registers. The trunk moves between routes as well. In top run 14 the tile pins read 274.8 to 287.5 ps at the end
of the balancing session and 294.5 to 318.1 ps on the global route stage's own route of the same placement, so the
middle of the tiles' flops moved 33 ps and nearly every leaf was padded again. Whether the rebuilt trees meet the limit
is therefore decided only on the extracted layout, where the sinks spread over 74.6 ps at SS in top run 15 and in
top run 16.

Three kinds of sink set the extremes of the top's tree. The lockup latches of the scan chains open on the falling edge,
which reached run 12's latches about 35 ps after the rising edge and made them the top's latest registers, so a latch is
measured on that edge, and where it comes more than half a buffer after the middle it moves up the tree onto a buffer of
its own beside it, hung one or two buffers higher (never across a clock gate). Leaves that the placed tree padded on
placement estimates can come late on global-route parasitics (on a full global route of run 13's tree, the arbiter's
return-bank registers read 650.6 to 652.6 ps against the top registers' median of 593.5 ps, top run 14), so a leaf pad
or delay buffer whose whole subtree is late by more than half its delay is taken out again before the early leaves are
padded. The root is moved only while the latest register stays under the window's ceiling.

Inside the tile the tree builder balances the shallow branches against the gated ones with chains of delay buffers,
by its own estimate. In tile run 11 (sign-off parasitics, SS) the configuration gate's flops came 33 ps after the
flops' mean, the root gate's own flops 20 ps after it and the first multiply stage 21 ps before it, 62 ps in all. The
three ungated flops lose buffers of their chain while each removal brings them nearer to the gated flops' mean, and
then every delay buffer whose whole subtree is late by more than half its delay is taken out, and each clock gate whose
flops are early by more than half a buffer gets a buffer in front of its clock pin (``flow/clock_trim.tcl``). In tile
run 12 this took out two delay buffers and padded two gates, and the flops then spread over 33.7 ps on the same
footing (sign-off's own clock skew 31.7 ps against 63.3 ps).

Sizes and budgets
-----------------

Stage budget
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has about 1000 ps of logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Basis
   * - Period
     - 1176
     - 
   * - Setup uncertainty
     - −35
     - Specification
   * - OCV, 5% of the period
     - −59
     - Estimate
   * - Clock to output of the launching flop
     - −50
     - Estimate
   * - Setup of the capturing flop
     - −30
     - Estimate
   * - Logic and wire
     - about 1000
     - 

Hold is checked at SS and at FF with 8 ps of hold uncertainty.

The multipliers take two stages. A 16 x 16 product needs Booth selection and a reduction tree of about 600 ps and a
32-bit carry-propagate add of about 400 ps (estimates scaled from the 17-bit figure below). With the conjugation and the
operand wires from the register file this is more than one stage, so E1 ends with the partial products reduced and E2
completes the products.

The demapper takes four stages. For 256-QAM the bit-by-bit recursion needs three dependent 17-bit absolute differences,
about 1140 ps at SS, and the 8-bit saturation about 170 ps more (design review R7), against about 1000 ps. Parallel
comparisons find the regions in M1 instead. The reliability product spans M2 and M3 like the multiplier products, with
its final addition merged into the rounding and saturation of M3, and M4 is the LLR output register.

The top's longest paths are estimated to fit one stage. The arbiter loop takes about 940 ps, the request path from a far
tile to its bank about 975 ps and the SRAM read through the return mux about 800 ps (design review estimates). The
routed top meets setup at SS with +32.0 ps in sign-off and +28.7 ps in flat timing through both levels (top run 16).

Latencies and depths
~~~~~~~~~~~~~~~~~~~~

A gather takes six cycles from address issue to register-file write (A, X, B, R, T and W), against the limit of 8, and
``make latency`` measures at most six over 761 conflict-free gather steps (Bench checks, in the run records). The two
spare cycles are kept for wire pipelining in the band. A stage added in the band adds one cycle to the gather, one entry
to each skid and one cycle to the LLR credit loop.

The skid depth is the number of cycles from the arbiter's decision to the tile's hold, plus one. The stall is registered
at the top and again at the tile's edge. The tile therefore holds two cycles after the decision, and the skid has three
entries. The extra entry takes the request that was on the wire in the cycle of the decision.

The LLR FIFO holds 20 beats. At full rate one beat is issued per cycle, and the credits must cover all beats between
issue and the return of their credits. That loop is about 19 cycles (estimate from the pipeline table). It is made of
the broadcast register, the 15 stages from D to M4, the collector and packer register, the FIFO output register and the
credit return. Twenty beats keep full rate with one cycle to spare.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Planned cells
     - Plan's estimate by unit
   * - ``vbp_tile``
     - 22,000
     - Multipliers and adders 9,000, register file 3,500, demapper 3,000, address generator 1,500, rounding 1,000,
       control and pipeline 4,000
   * - ``vbp_top``
     - 17,000
     - Bank slices 5,500, return crossbar 4,500, LLR output with its FIFO 4,000, arbiter, skids and slots 3,000,
       sequencer 1,500, sample input 1,200, ring and configuration 600

The top's units add up to about 20,000 cells, above the planned 17,000, because the design review added the ninth input
of each bank mux, the LLR FIFO and its credits, the step counters and the gated configuration registers. The first
synthesis gave 27,797 cells for the tile with 16 register-file entries (tile run 1) and 39,868 for the top (top run 1).
With ``RF_ENTRIES`` set to 8 the tile has 24,881 cells (tile run 6, and sign-off's count in tile runs 11 and 12 and in
top run 16). The top has 35,029 cells by sign-off's count of its synthesized netlist, about twice its plan, the same in
top run 12 (top_r12) and top run 16. The run records of the first synthesis give the counts by unit.

The tile's area follows design review R8. Counted without the smallest (xp) cells, about 1,800 flops and 20,000 gates
come to about 2,870 um² at synthesis, an average of about 0.13 um² per cell. Scan, clock tree and repair bring this to
3,280 to 3,770 um² (estimates). A 78 x 78 um tile is 6,084 um². The range is then 54% to 62% of it, and its middle,
about 3,525 um², is 58%. The final side is the square root of the expected final area divided by 0.58, where the
expected final area is the first scan netlist's area grown by about 10 to 25% (estimate) for the clock tree and repair,
rounded up to whole rows and sites.

The first scan netlist with ``RF_ENTRIES`` 8 holds 3,335 um² of cells. With 12% growth a core of 6,440 um² ends at 58%,
so the tile was first 82.62 um square (tile run 8). The routed tile of run 9 held 3,558 um² of cells, only 7% above the
scan netlist, and ended at 55%. The outline was therefore set again from the routed area: a core of 6,131 um² holds it
at 58%, so the tile is 80.46 um square (a core of 290 rows of 78.30 um inside a 1.08 um margin, tile run 10). The routed
tile fills 58.2% of that core in tile run 11 and 58.3% in tile run 12.

The top's outline follows from the tile:

- width 4 x 78 + 3 x 10 + 2 x 12 = 366 um (tiles, channels and margins)
- height 2 x 78 + 84 = 240 um (tile rows and band)

With the 80.46 um tile this gives 375.84 x 245.16 um (1.53:1), the height rounded up to whole rows (top run 6).

The band is sized by the macros and their wiring rather than by cell area. The plan estimated the top's cells at about
2,600 um² at synthesis, about a tenth of the band's 25,100 um² outside the macros. The first synthesis gave 5,210 um²
(top run 1). Sign-off of top run 16 counts 7,002.7 um² of the top's cells, about 27% of the 26,000 um² that the built
band leaves outside the SRAMs, and 31,706 cells with buffers and ties aside, on a die of 92,141 um². A change of the tile's side changes the outline by four
times the change in width and twice in height.

Port budgets
~~~~~~~~~~~~

The port budgets are the specification's external delays, measured from the mean clock arrival at the interface's port
registers, so that the insertion delay neither adds to them nor takes from them. What is left of the period serves the
path between pin and port register.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Interface
     - External delay, input and output
     - Left inside, before setup uncertainty
   * - Sample input
     - 530 ps
     - 646 ps
   * - LLR output
     - 590 ps
     - 586 ps
   * - Operation queue
     - 470 ps
     - 706 ps
   * - Configuration ring
     - 4 ns of 10 ns
     - 6 ns
   * - Test
     - 40% of the period (4 ns in ``shift``)
     - 60% of the period

The tile's ports are registered on both sides of the band, so their budget is the band's wire and buffer delay. The
longest route runs from the sequencer's broadcast register and the LLR output at the band's east end to the pin groups
of the west tiles, about 370 um along the band and 42 um from the center line to the tile edge, about 410 um. A chain of
LVT buffers (BUFx12f every 60 to 100 um) costs 0.63 ps/um at SS with the 5% late derate, so the route takes about 258
ps. With about 130 ps for the launching register into its first segment and 26 ps for the branches to eight tiles the
budget is 414 ps, rounded up to 450 ps for every tile input and output (38% of the period). About 690 ps is then left
for each path from a tile pin to its register. The wire and buffer delays above are the plan's estimates. The budgets
stand in the tile's sign-off configuration, and the routed tile meets them there (tile runs 11 and 12). The paths
across the band pass in flat timing through both levels (top run 16).

Cell flavors
~~~~~~~~~~~~

LVT is the main flavor. SLVT goes only on paths that need it and is held to at most 25% of the cells of each level,
which at the planned cell counts is about 5,500 cells in a tile and 4,250 at the top. After the threshold-voltage ECO,
19 of the top's 44,801 standard cells were SLVT and none of the tile's in top run 12. In top run 15 that ECO took 61
cells to SLVT for setup, and ``make checks`` found 0.1% of the top's cells SLVT. In top run 16, after the timing
ECO, 63 of the top's 46,420 standard cells are SLVT (0.1%) and none of the tile's.
