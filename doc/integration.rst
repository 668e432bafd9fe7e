Integration
===========

Timpanogos-VBP is handed to the chip as one hard block, ``vbp_top``, with its eight lane tiles inside. The chip carries
four of them. Each one takes operations from the modem's control processor, samples from the fronthaul deframer and
configuration from the register ring, and it sends LLRs to the LDPC decoder. Its pins are on the west edge (resets,
sample input, ring, test controls and scan chains 0 to 7) and the east edge (LLR output, operation queue and scan chains 8
to 15), and ``clk`` enters at the middle of the north edge. The deframer is best placed to the west, and the decoder and
the control processor to the east. The outline is 375.84 x 245.16 um, set from the tile's as described under Floorplan
in the Architecture document.

The views and figures below are those of top run 17, the build from which ``make handoff`` writes the views, at both
levels. In that build the tile gives SIGNOFF PASS with 28 checks. The top gives SIGNOFF PASS with 30 checks in a plain
run, after ``signoff run --record`` wrote the record of sign-off from the same build; in ``make signoff`` its step
failed on ``record`` alone. ``signoff run --release`` has not been run on this build. Every target of the block is met
in it.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff`` and reads each one
back with the tool that would use it. A ``MANIFEST`` lists every file with its size, SHA-256 checksum and the commit
it was built from. It wrote the 22 files below at commit 4f25f67, and every read-back passed.

.. list-table:: Hand-off views of top run 17
   :header-rows: 1
   :widths: 22 56 22

   * - File
     - Contents and use
     - Size (bytes)
   * - ``vbp_top.gds``, ``vbp_tile.gds``
     - Streams. The top's stream contains the tile's layout, placed eight times. The kit has no layout for
       ``fakeram7_256x32``, so its 16 instances are empty cells, which the SRAM's own stream must fill by name before
       the chip's DRC and LVS
     - 125,127,810 and 33,748,506
   * - ``vbp_top.v``, ``vbp_tile.v``
     - Netlists without supply pins, for timing and simulation, with the scan chains stitched. The top's netlist holds
       the tiles (``u_tile0`` to ``u_tile7``) and the SRAMs as cells
     - 9,289,315 and 4,070,872
   * - ``vbp_top.pg.v``, ``vbp_tile.pg.v``
     - Netlists with supply pins, for LVS. Fill, decap and tap cells are left out of both netlists
     - 10,673,797 and 4,842,574
   * - ``vbp_top_{SS,TT,FF}.spef``, ``vbp_tile_{SS,TT,FF}.spef``
     - Parasitics of one level each, the top's ending at the tile pins. ASAP7 has one set of extraction rules, so the
       three files of a level are the same
     - 93,440,103 each and 36,639,800 each
   * - ``vbp_top.func.sdc``, ``vbp_top.shift.sdc``
     - The top's constraints of each mode, standing alone: port budgets written as numbers against their reference
       registers and nothing sourced
     - 181,397 and 180,387
   * - ``vbp_top.lef``
     - The top's abstract: signal pins, obstructions on M1 to M7 over the whole outline, and the VDD and VSS straps on
       M8 and M9 as supply pins (see Pins and Power)
     - 77,882
   * - ``vbp_top_{SS,TT,FF}.lib``
     - The top's timing model in ``func``, one corner written in each session and without driving cells
     - 328,606, 328,036 and 327,824
   * - ``vbp_tile.lef``
     - The tile's abstract, as the top was built with it
     - 33,303
   * - ``vbp_tile_{SS,TT,FF}.lib``
     - The tile's timing models, as the top was built with them
     - 155,848, 155,612 and 155,477

The views fit together by level. The top's netlist, parasitics and Liberty model time the top with each tile as a cell
of the tile's Liberty model, while the tile's views add the inside of the tiles.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Use
     - Netlist
     - Parasitics
     - Other views
   * - Block timing
     - ``vbp_top.v``
     - ``vbp_top_<corner>.spef``
     - The kit's LVT, SLVT and RVT libraries, the SRAM's library and ``vbp_tile_<corner>.lib``
   * - Flat timing
     - ``vbp_top.v`` and ``vbp_tile.v``
     - ``vbp_top_<corner>.spef``, and ``vbp_tile_<corner>.spef`` under each ``u_tile*`` instance by ``read_spef -path``
     - The kit's LVT, SLVT and RVT libraries and the SRAM's library
   * - Chip timing
     - 
     - 
     - ``vbp_top_<corner>.lib``
   * - Chip floorplan and routing
     - 
     - 
     - ``vbp_top.lef``, which needs neither ``vbp_tile.lef`` nor the SRAM's LEF
   * - Chip LVS
     - ``vbp_top.pg.v`` and ``vbp_tile.pg.v``
     - 
     - ``vbp_top.gds``, once the SRAM's stream is merged

Both timing uses read the SDC of the mode. Read with the top's netlist and SPEF, the SDC alone gives the same worst
slack as the flow's own session in each mode, as listed below. The flow's session times SS and FF together
and resolves each port budget against one register for both corners, after reading the extracted parasitics, while
sign-off resolves it at each corner alone; sign-off's figures are given under Timing.

.. list-table:: SDC read back against the flow's session, top run 17
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - SDC read back
     - Flow's session
   * - ``func`` setup, SS
     - 28.30 ps
     - 28.30 ps
   * - ``func`` hold, FF
     - 6.12 ps
     - 6.12 ps
   * - ``shift`` setup, SS
     - 4,518.80 ps
     - 4,518.80 ps
   * - ``shift`` hold, FF
     - 10.95 ps
     - 10.95 ps

The top's Liberty model times the tiles through the tile's, so it leaves out paths inside a tile. In ``shift``, OpenSTA
with the kit's libraries passes no clock edge through a clock gate whose enable is held high, so the registers behind
those gates stay untimed unless the condition on the gate's clock arcs is removed, as the project's flat timing does.

Pins
----

The signal pins lie in the band between the tile rows, on M4 on the west and east edges, with ``clk`` on M5 at the
middle of the north edge. Each pin is 0.24 um deep and 0.024 um wide and sits on a routing track of its layer. The
south edge has no pins. In the table, order counts from the south end of the west and east edges and from the west end
of the north edge, and each bus lists its bits in the order in which they are met. From and To give the centres of the
first and last pin of a row along the edge, measured from the block's south-west corner. The abstract has 417 signal
pins (186 west, 230 east, 1 north).

.. include:: vbp_top_pins.rst

Keep-out and blockages
----------------------

The block's layout reaches its outline on every side. Standard cells and the M1 and M2 rails of the band run to the
west and east edges, the tiles abut the north and south edges, and the M8 and M9 straps span the whole outline. The M9
straps run 0.009 um past the north and south edges in the stream, and the LEF clips them to the outline.
The chip must therefore leave a ring 2 um wide around the outline free of its own cells and of its wires on M1 to M9,
except for the wires that enter the block's signal pins. The 2 um is the keep-out that the block keeps around its own
tiles and SRAMs, and twice the widest spacing rule of the technology LEF (1.0 um between wide M8 or M9 wires).

The LEF obstructs M1 to M7 and the threshold-voltage layers over the whole outline, so no chip wire crosses the block
below M8. M8 and M9 are not obstructed, but the block's straps fill them at 3.6 um centres with 1.62 um gaps, so the chip
routes no signal over the block on those layers. Where the chip's own M8 and M9 grid reaches the block, it stops at the
ring or continues the block's straps with the same net, width and position.

Clocks
------

The block needs two clocks. ``clk`` runs at 850 MHz in functional operation and at 100 MHz in scan shift. It is the
clock of the deframer and the decoder as well, because both streams are synchronous to it. ``ring_clk`` runs at up to 100 MHz, at which its timing
is closed, or at any lower frequency, and may have any phase relation to ``clk``, since all crossings between them are
synchronized inside the block. No port is on a divided clock.

The specification allows at most 595 ps of insertion delay and 100 ps of skew from the ``clk`` pin to every flop and
SRAM clock pin of both levels. The LDPC decoder and the fronthaul deframer are built to the same figures, so the chip's
clock tree must reach the three blocks' ``clk`` pins at the same time. The measured figures below are midway between
early and late arrival, on both final netlists with sign-off's parasitics, and they are the ``all sinks`` lines that
``make clock-tree`` (``scripts/clock_tree.tcl``) writes to ``build/timing/clock_tree.txt``. A later run replaces the
rows together with their run.

.. list-table:: Clock tree through both levels
   :header-rows: 1
   :widths: 12 10 12 26 14 26

   * - Clock
     - Corner
     - Sinks
     - Insertion delay
     - Skew
     - Run
   * - ``clk``
     - SS
     - 29,052
     - 465.8 to 535.7 ps
     - 69.9 ps
     - top run 17
   * - ``clk``
     - TT
     - 29,052
     - 344.6 to 413.4 ps
     - 68.7 ps
     - top run 17
   * - ``clk``
     - FF
     - 29,052
     - 274.7 to 343.8 ps
     - 69.1 ps
     - top run 17
   * - ``ring_clk``
     - SS
     - 51
     - 127.8 to 130.7 ps
     - 3.0 ps
     - top run 17
   * - ``ring_clk``
     - FF
     - 51
     - 74.0 to 77.2 ps
     - 3.2 ps
     - top run 17

The insertion delay of ``clk`` meets its limit with 59.3 ps to spare at SS, and its skew with 30.1 ps. Inside each
tile the flops spread over 31.7 ps at SS. Sign-off's clock slew of the top is 47.3 ps at TT against its limit of
60 ps.

Port budgets
------------

Each budget is the external delay on the chip's side of the pin, for inputs and outputs alike, with a minimum of 0 ps.
It is counted from the mean clock arrival at the top's registers, so the block's insertion delay neither adds to it nor
takes from it. The stream budgets then hold between the registers on both sides of each stream, once the neighbour's
registers see the same clock arrival. The derivation is under Port budgets in the Architecture document, and
``constraints/vbp_top.func.sdc`` and ``constraints/vbp_top.shift.sdc`` set them.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - Interface
     - Ports
     - ``func``
     - ``shift``
     - Clock
   * - Sample input
     - ``sin_tvalid``, ``sin_tdata``, ``sin_tlast`` in, ``sin_tready`` out
     - 530 ps
     - 4 ns
     - ``clk``
   * - LLR output
     - ``llr_tready`` in, ``llr_tvalid``, ``llr_tdata``, ``llr_tkeep``, ``llr_tlast`` out
     - 590 ps
     - 4 ns
     - ``clk``
   * - Operation queue
     - ``opq_valid``, ``opq_data`` in, ``opq_ready``, ``opq_idle`` out
     - 470 ps
     - 4 ns
     - ``clk``
   * - Configuration ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - 4 ns
     - 4 ns
     - ``ring_clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:1]`` in, ``scan_out[15:1]`` out
     - 470.4 ps (40%)
     - 4 ns (40%)
     - ``clk``
   * - Test, chain 0
     - ``scan_in[0]`` in, ``scan_out[0]`` out
     - 4 ns (40%)
     - 4 ns (40%)
     - ``ring_clk``
   * - Core reset
     - ``rst_n`` in
     - 1176 ps
     - 10 ns
     - ``clk``
   * - Ring reset
     - ``ring_rst_n`` in
     - 10 ns
     - 10 ns
     - ``ring_clk``

The mean clock arrival at the port registers is 494.6 ps after the ``clk`` pin at SS, 368.8 ps at TT and 297.4 ps at
FF, and 129.6 ps, 94.9 ps and 75.8 ps after the ``ring_clk`` pin (sign-off's figures). The 975 registers on ``clk``
port paths lie within 18.7 ps of the mean at SS, 14.1 ps at TT and 13.6 ps at FF (sign-off's port skew, against a
limit of 58.8 ps).
The hand-off SDC writes the reference with ``-reference_pin`` as one register whose clock arrives nearest the mean at SS
and FF together, chosen on the extracted parasitics of both corners: in ``func``
``u_arbiter/g_slot[4].write_q`` for ``clk`` and ``u_ring/write_request`` for ``ring_clk``, and in ``shift``
``u_sequencer/element_done`` and ``u_ring_reset_hold.stage1``. Sign-off chooses its reference at each corner on
its own, so the two can name different registers; the worst slacks under Hand-off views show how close they come. The
resets are bounded differently, by a maximum delay of one period from the pin and without a hold check, because they
assert asynchronously and are released through a synchronizer.

Timing
------

Sign-off times each level in both modes at every corner, and the project's flat timing reads both netlists together
with sign-off's parasitics (``make flat-timing``), with setup at SS and hold at SS and FF. The worst slack of each check
is listed below, the tile's from its own sign-off in the same build.

.. list-table:: Worst slack, top run 17
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - ``vbp_tile``
     - ``vbp_top``
     - Flat, both levels
   * - ``func`` setup, SS
     - +38.7 ps
     - +28.3 ps
     - +14.1 ps
   * - ``func`` setup, TT
     - +366.8 ps
     - +175.4 ps
     - 
   * - ``func`` setup, FF
     - +467.2 ps
     - +248.6 ps
     - 
   * - ``func`` hold, SS
     - +24.2 ps
     - +27.5 ps
     - +24.2 ps
   * - ``func`` hold, TT
     - +14.1 ps
     - +16.5 ps
     - 
   * - ``func`` hold, FF
     - +6.7 ps
     - +6.1 ps
     - +5.5 ps
   * - ``shift`` setup, SS
     - +5,688.2 ps
     - +4,518.8 ps
     - +4,482.2 ps
   * - ``shift`` hold, SS
     - +24.2 ps
     - +27.5 ps
     - +24.2 ps
   * - ``shift`` hold, FF
     - +6.7 ps
     - +6.1 ps
     - +5.5 ps
   * - Output hold, FF
     - 
     - +38.0 ps
     - 
   * - Recovery, SS
     - 
     - +595.6 ps
     - 

An empty cell is a figure that the run does not give. The top's worst setup path at SS runs from
``u_sample_in/read_select[1]`` to the enable of an arbiter lane gate
(``u_arbiter/g_skid[2].g_lane[0].u_lane_gate.u_icg/ENA``), and its worst hold path at FF from
``u_llr_out/g_row[1].pairs[79]`` to ``u_llr_out/held[0][159]``. The tile's worst setup path runs from
``u_agu/setup_cycle[7]`` to ``u_agu/position[11]``. In flat timing the worst setup path at SS runs from ``llr_tready``
to the enable of ``u_sequencer/u_track_gate``, the worst hold path at FF from
``u_arbiter/g_return[1].u_return/rsp_data[17]`` into ``u_tile1/u_lane_ctrl/load_data[17]``, and the worst hold path at
SS lies inside each tile (``u_agu/setup_cycle[11]`` to the scan input of ``u_agu/step_size[4]``).

The port path from ``llr_tready`` is the tightest through both levels. Its budget counts from the clock arrival at the
reference register, 547.2 ps at SS on that path, while the clock pin of ``u_sequencer/u_track_gate`` is reached at
281.8 ps, earlier in the tree, as are those of the LLR output's clock gates that the port also reaches. The decoder must
therefore keep to its 590 ps budget.

Resets
------

The two resets are active low and may be asserted at any time. The block releases each one through a synchronizer in its
clock domain, and the chip needs no release timing. Each reset is released only while its clock runs, and ``clk`` must
run while ``rst_n`` is low for the number of cycles given under Resets in the Interface document. The two resets are
independent and may be released in either order. A ring write is accepted only once the ring node sees the core out of
reset. Configuration software therefore reads ``STATUS`` bit 0 before it writes. The effect of each reset alone on the
ports is given under Resets in the Interface document.

Control processor and streams
-----------------------------

The control processor writes operations into the queue as described under Operations in the Interface document, and it
uses ``opq_idle`` as described under Idle there. Software that needs a configuration write to apply to an operation
follows the procedure under Configuration ring in the Interface document.

The fronthaul deframer drives the 128-bit sample stream described under Sample input. ``sin_tready`` is high only while
a ``SAMPLE`` operation has armed the writer, so the control processor must arm it for the number of beats that the
deframer will send. ``sin_tlast`` is not used.

The LDPC decoder takes the 128-bit LLR stream described under LLR output. It may hold ``llr_tready`` low at any time,
and no LLR is lost. At full rate the stream carries one beat of 16 LLRs per cycle, so the decoder must take a beat per
cycle to keep ``DEMAP`` at full rate. ``llr_tkeep`` marks the valid bytes of the last beat of an operation, which is
also the beat with ``llr_tlast``.

Configuration ring
------------------

Each processor is one node of the chip's configuration ring and forwards every word one ``ring_clk`` cycle later. The
ring must be closed back to its master, so that acknowledges and read data return. Every node in the chain, whether a
processor or another block, must decrement the hop count of each header it forwards, as described under Configuration
ring in the Interface document. To address a node, the master sends the number of nodes that lie between itself and that
node.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Node after the master
     - Hop count sent by the master
   * - First processor
     - 0
   * - Second processor
     - 1
   * - Third processor
     - 2
   * - Fourth processor
     - 3

The table holds when the four processors are the first four nodes of the chain. Any other node placed ahead of a
processor adds one to its hop count. A frame passes the four processors in four ``ring_clk`` cycles. A read of ``ID`` at
each hop count finds the processors, which return 0x5642_0001.

Power
-----

The block has one supply pair, VDD and VSS, always on. Its supply pins are the M8 and M9 straps of the top, which
``flow/top_grid.tcl`` draws over the whole outline and ``vbp_top.lef`` gives as pins. VDD and VSS alternate every
3.6 um on both layers. Below them the block's own M7 straps and macro grids carry the supply down to the rails, the
tiles and the SRAMs, and the chip has no access to those.

.. list-table:: Supply straps of vbp_top
   :header-rows: 1
   :widths: 10 18 12 14 26 20

   * - Layer
     - Direction
     - Width
     - Pitch of a net
     - Centre of the first strap
     - Straps of a net
   * - M8
     - west to east
     - 1.98 um
     - 7.2 um
     - VSS at y = 2.0 um, VDD at y = 5.6 um
     - 34
   * - M9
     - south to north
     - 1.98 um
     - 7.2 um
     - VSS at x = 2.0 um, VDD at x = 5.6 um
     - 52

The chip must feed the M9 straps from bumps above the block, spread over the whole outline, and not from the block's
edges. Sign-off's IR-drop analysis assumes the bump map in ``signoff/vbp_top.bumps.toml``, which ``flow/bumps.py``
writes from the routed grid. It has 15 columns 25 um apart from x = 12.92 um and 5 rows 50 um apart from y = 22.58 um,
with VDD and VSS alternating along each row and from row to row, so each rail has a bump every 50 um in both directions
(38 VDD and 37 VSS bumps). Each bump is a 16 um pad centred on the nearest M9 strap of its rail, and it feeds the three
straps of its rail under the pad at three points each, 342 points on VDD and 333 on VSS. The drop figures below hold
only for a bump map at least this dense over the block, with every bump on straps of its own net.

The specification limits the static drop to 3% of each rail, taking 2.0 mW for each SRAM. The Architecture document
splits it 0.5% to the tile and 2.5% to the top (Power), and that split accounts for the whole 3%, leaving nothing for
the package, the bumps and the chip's metal down to the M9 straps. The chip can count only on what the block was
measured to use. Sign-off computes the drop at 0.7 V with the workload's power and ideal supplies at the feed points.

.. list-table:: Static IR drop of the block and what it leaves to the chip
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Rail
     - Top
     - Tile
     - Inside the block
     - Left outside the block
   * - VDD
     - 2.18% (15.3 mV)
     - 0.15% (1.08 mV)
     - 2.34% (16.3 mV)
     - 0.66% (4.65 mV)
   * - VSS
     - 1.79% (12.5 mV)
     - 0.23% (1.61 mV)
     - 2.02% (14.1 mV)
     - 0.98% (6.87 mV)

Sign-off's limits are 2.5% for the top and 0.5% for the tile. The top's worst point on both rails lies at the clock
buffer ``delaybuf_21_clk``, at (134.4, 114.2) um. The block's share adds the worst point of each level, wherever it
lies, so it is an upper bound. VDD is the worse rail, and on it the chip is left 3% − 2.182% − 0.154% = 0.664%
(4.65 mV) outside the block, against 0.982% (6.87 mV) on VSS. A later build that uses more of its share leaves the
chip less.

In sign-off's workload run (TT) the block draws 125.1 mW, with each SRAM taken at its Liberty view's power plus the
specification's 2.0 mW, and the IR-drop analysis uses the same figures: 9.3 mW in the top's own cells, 44.3 mW in the
eight tiles at 5.54 mW each and 71.4 mW in the SRAMs (39.4 mW from the Liberty view and 32.0 mW added). The power
summary gives the standard-cell power of the workload, idle and two-lane loads at SS and TT, with the SRAM figures
marked as estimates. ``make handoff`` does not copy that summary into the views.

Test
----

Scan is full. The block has 16 chains from ``scan_in`` to ``scan_out``, built per clock domain and stitched after
placement. Chain 0 holds the ring node's flops on ``ring_clk``, and chains 1 to 15 are on ``clk`` and thread the 32
chains of the tiles with the top's own flops. The ports of chains 0 to 7 are on the west edge and those of chains 8 to
15 on the east. The lengths below are those of ``reports/scan_chains.txt`` in the top's build, counted in flops,
lockup latches aside.

.. list-table:: Scan chains of vbp_top, top run 17
   :header-rows: 1
   :widths: 12 12 46 14 16

   * - Chain
     - Clock
     - Contents
     - Flops
     - ``scan_out``
   * - 0
     - ``ring_clk``
     - The ring node
     - 45
     - Inverted
   * - 1
     - ``clk``
     - Tile chains 0 to 2 of lane 0
     - 2,064
     - As shifted in
   * - 2 to 14
     - ``clk``
     - Two tile chains each, with 535 or 536 of the top's flops and one to four lockup latches
     - 1,912 each
     - As shifted in
   * - 15
     - ``clk``
     - Tile chains 1 to 3 of lane 7
     - 2,065
     - Inverted

Each scan flop takes the previous one's inverted output, so a chain of odd length inverts the data it shifts. Where a
chain passes between the top's clock tree and a tile's, a lockup latch (31 in all, DLLx1 to DLLx3 after sizing) clocked
from the launching side holds its bit for half a cycle. Both stages of each synchronizer that clears asynchronously
(the two reset synchronizers and the ring node's view of the core reset) and the first stage of each of the four other
synchronizers are not scanned, 10 flops in all.

In shift both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are held high for the whole shift.
``scan_en`` opens every clock gate, and ``test_mode`` takes both resets straight from their pins, past the
synchronizers, so ``rst_n`` and ``ring_rst_n`` must be held high as well. Only ``func`` and ``shift`` are constrained
modes of the block, so capture has no constraints of its own. In functional operation the chip must hold ``scan_en``
and ``test_mode`` low. ``make top-scan-shift`` shifts through all 16 chains of the final netlist and fails on a copy
with two scan inputs exchanged. The tile's own scan shift passes through its four chains of 688 or 689
flops and fails on such a copy as well.

Estimates and unchecked items
-----------------------------

The kit's ``fakeram7_256x32`` has an abstract LEF, a Liberty view at the typical corner only and no layout, so every
figure that involves the SRAMs is an estimate.

- Timing through the SRAMs comes from the typical view at every corner, with 10% early and late derates on its cells.
- Sign-off takes each SRAM at its Liberty view's power plus the specification's 2.0 mW, and so do the block's
  125.1 mW and the IR drop under Power. The power summary lists the SRAMs both ways and leaves them out of the power
  ratios.
- The 16 SRAM cells of ``vbp_top.gds`` are empty. Sign-off's DRC and LVS took them as their LEF pins, so
  the inside of an SRAM is first checked at the chip, once the SRAM's stream is merged.

Sign-off's DRC found all 258 rules clean at both levels, and the top's LVS was clean. As sign-off's notes say, these
layout checks cover less than a full deck, in these ways:

- DRC ran its 258 rules on the windows of sign-off's default draw, 190 of the top's 950 and 36 of the tile's 81, and
  did not judge the markers in the rules that stock blocks break as well: 240,892 in 17 rules at the top and 9,273 in
  14 at the tile. No draw with another seed (``--seed``) has been run on this build. The rest has not been checked.
- ASAP7 has no LVS deck. The stream's metal and vias were traced to the cells' pins with no device extracted, and the
  tiles were traced to their pins without their inside, which the tile's own sign-off covers.
- The kit has no antenna rules, so antennas are not checked at either level.
- Equivalence with the synthesized netlist was proved with ``scan_en`` and ``test_mode`` at 0, and the scan outputs
  were not compared. The shift simulation under Test covers the chains.
