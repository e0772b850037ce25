Roraima-SEQ specification
=========================

Roraima-SEQ is the reliable spray sequencer of the switch. It takes packets
from two 512-bit ingress pipes, stamps each with its destination's next
sequence number, keeps a copy in a replay store and sprays the packets over
eight plane ports of 100 Gb/s. Each plane returns ACK, NACK and credit flits
on two receive lanes. An ACK frees the copy, and a NACK or the replay timeout
sends the cell again on the next healthy plane. The far end puts the packets
of each destination back in order and discards duplicates by sequence.

The block is built in ASAP7 at a core clock of 1093.75 MHz as a top level,
``rseq_top``, and one port partition, ``rseq_port``, which is hardened once and
placed eight times. The ports, formats and registers are given in
*Roraima-SEQ interfaces*, the integration data in *Roraima-SEQ integration*,
and the protocol models in *Protocol models*.

Data flow
---------

A packet of ``len`` + 1 bytes fills one cell of up to four 512-bit words and
takes W = ``len``/64 + 1 of them. You follow one packet through the block as
follows:

1. The ingress stage of its pipe registers each word. On the first word the
   stamper reads the destination's next sequence from the sequence table,
   takes a free cell slot of its pipe and the spray chooses a plane.
2. Each word is written to the pipe's replay banks, and the last word also
   writes the descriptor (destination, sequence, length, plane). The cell
   handle is ``{pipe, slot}``.
3. The word goes out on its pipe's 512-bit bus with a one-hot plane select.
   Both buses run along the south leg, and a 2:1 pipe select above each
   partition passes that partition one word a cycle.
4. The partition stores the word in its eight-word transmit buffer. A new cell
   is sent once it is stored whole, and a resent cell from its first word.
   The gearbox builds the header beat, 4W data beats and the CRC beat, and a
   two-entry output stage passes them to the 128-bit MAC port.
5. On the receive side each lane is written into an elastic buffer on its own
   clock. The deskew reads both buffers in the core clock, pairs the lanes by
   their ALIGN words and hands 128-bit flits to the parser. ACKs release
   cells, credits feed the spray and NACKs queue for the NACK arbiter. The
   receive side never waits for the top, because the lanes cannot be stopped.
6. The NACK arbiter grants one NACK a cycle over the eight planes, reads the
   cell's descriptor, compares it with the NACK and on a match marks the cell
   for resend. On the cell's own pipe the resend goes ahead of new cells and
   holds ``inN_ready`` low so that its words take consecutive bus slots.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - level
     - unit
     - function
   * - top
     - ``ingress_stage`` (2)
     - registers each pipe, holds ``inN_ready`` low in reset, the sweep, the
       start limit and resend slots
   * - top
     - ``stamper`` (2)
     - sequence lookup, slot allocation, replay and descriptor writes
   * - top
     - ``seq_table``
     - two 256x32 macros split by destination bit 0, read-modify-write with
       forwarding, shared by both pipes
   * - top
     - ``cell_alloc``
     - free slots, valid, complete, generation and resend-pending bits per
       slot, ACK queues of 4 per plane, one ACK release a cycle per pipe at
       any allocation rate, and one every second cycle while NACK or resend
       compares of that pipe go on (a reserved slot's generation is read on
       a second port of the slot table), replay timeout sweep
   * - top
     - ``replay_store``
     - sixteen 256x256 banks, pipe p owns banks 8p to 8p+7, word k of a cell
       in banks 8p+2k and 8p+2k+1 at row ``slot``
   * - top
     - ``desc_store``
     - one 256x64 macro per pipe, addressed by slot
   * - top
     - ``spray``
     - plane choice, far-end credit, transmit space and the open-cell lock
       per plane
   * - top
     - ``nack_arb``
     - NACK queues of 2 per plane, one grant a cycle, descriptor compare,
       resend scheduling
   * - top
     - ``pipe_bus``
     - bus source mux, two repeater stages, per-partition pipe select, return
       repeaters
   * - top
     - ``reg_block``
     - register port on ``cfg_clk``, crossing to the core register file
   * - port
     - ``lane_rx`` (2)
     - lane capture, PAD removal
   * - port
     - ``elastic_buffer`` (2)
     - 16 entries of 64 bits with Gray pointers of 5 bits
   * - port
     - ``deskew``
     - pairs the lanes by ALIGN, realigns
   * - port
     - ``flit_parser``
     - flit decode, session filter, NACK queue of 4 with NACK credits
   * - port
     - ``tx_buffer``
     - eight words, space returned word by word, copy lifetime
   * - port
     - ``tx_gearbox``
     - 512 to 128-bit gearing, header and sync beats, CRC-32
   * - port
     - ``tx_output_stage``
     - port entry and spare entry in front of the MAC port, the only
       registers that ``tx_ready`` reaches

Cell slots and delivery
-----------------------

Each pipe owns 256 slots. A slot holds one cell from its allocation to the
ACK that frees it, and carries a generation number of 8 bits that advances at
every allocation and is 0 for the first cell of every slot after a core reset.
Every header carries the generation, and ACKs and NACKs echo
it. A slot is *complete* once the cell's last word is written to the replay
store.

An ACK frees its slot only when the slot is valid and complete, the generation
matches and no resend of that slot is reading the replay store. Freeing a slot
clears its resend-pending bit, so a resend that has not started is cancelled.
Any other ACK frees nothing and is counted as stale. A NACK is compared with
the descriptor and the slot's state in the cycle of the compare. It matches
when the slot is valid and complete and the generation agrees, and then sets
resend pending, which it leaves unchanged when it is already set. A NACK that
does not match changes nothing and is counted as a mismatch.

The replay timeout of a cell starts when its last word is written to the
replay store, so a packet that is still arriving is never resent. The timeout
restarts when a resend reads the cell's last word. A sweep reads slot s of
both pipes in cycles 4s to 4s + 3 of every 1024 and sets resend pending, as a
NACK would, on a slot whose deadline has come. The timeout recovers every
flit lost to a lane reset, a realignment, a full NACK queue or a full ACK
queue.

A resend takes the next healthy plane after the plane that last carried the
cell, in cyclic order. The descriptor holds that plane and the cell's timeout
deadline in units of 1024 cycles, so every resend rewrites its descriptor row
with the new plane and deadline. A REPLAY_TIMEOUT above 65,504 acts as 65,504,
which keeps a deadline of 12 bits less than one wrap ahead of the sweep.

Copy lifetime and generation width
----------------------------------

A plane whose MAC stalls can hold a copy in its transmit buffer for a long
time, while the top times the cell out, resends it elsewhere, frees the slot
and reuses it. To bound the age of any copy, the transmit buffer poisons a cell
that has waited 1024 core cycles (COPY_LIFETIME) since its first word was
written. A poisoned cell whose header has not been sent is dropped whole, and
its space is returned. A poisoned cell whose header has been sent is finished
with a complemented CRC, so the far end discards it. A header counts as sent
once the gearbox hands it to the output stage, and the CRC beat takes the
poison state of the cycle in which it enters the stage.

A copy therefore dies within the lifetime, and its ACK reaches ``cell_alloc``
within one round trip after that. A slot is freed only by the ACK of a copy
that was sent, so two allocations of one slot are at least the minimum slot
reuse time apart, and the slot returns to a generation only after 2^8 - 1
further allocations. The document *Protocol models*, section Generation
width, derives the condition that this takes longer than the lifetime plus the
longest round trip. It shows that 8 bits are enough for a lifetime of 1024
cycles while the far end returns every ACK within 3,050 cycles of the cell's
CRC beat, and that 6 bits are not enough for any round trip.

Sessions and link loss
----------------------

A core reset restarts every sequence at 0, so the far end would take new
packets for duplicates. The session number in SESSION tells the runs apart.
It is held on the cfg side and kept through a core reset. Every header, sync
frame and flit carries it, and the partition drops ACK, NACK and credit flits
of any other session. Sequences, generations and credit counts restart
together at a core reset, and the host writes a new session before it enables
the planes. A plane is healthy only after the far end has confirmed the
session with a credit flit, which it sends after a sync frame of that session.

Every cell lost on a link would cost one far-end credit for good. The header
and sync frames therefore carry the plane's sent count, and the far end adds
the cells that it never received to its freed count. A cell dropped by the
copy lifetime is counted as sent for the same reason.

Healthy plane
-------------

A plane is healthy for a cell when all of the following hold:

* its enable bit in CTRL is set,
* it is aligned and its session is confirmed,
* the cells sent to it less the far end's freed count are fewer than
  CREDIT_LIMIT,
* the top holds transmit space for every word of the cell,
* no other cell is open on it.

A cell is open on a plane from its first word to its last on the pipe bus,
whichever pipe carries it, so the 2:1 pipe select never sees two words for one
partition in one cycle.

Sizes and margins
-----------------

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The core period is 0.914 ns and the fastest lane period 1.280 ns. The early
lane of a plane must hold the following:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - term
     - time
     - entries
   * - the matched word and 8 words of skew
     -
     - 9
   * - words that arrive while the late lane's write pointer crosses two core
       flops and the pair is read (3 core cycles)
     - 2.74 ns
     - 3
   * - words that arrive while the read pointer crosses two lane flops and
       frees the entry for the next write (3 lane cycles)
     - 3.84 ns
     - 3
   * - drift between two lanes at 200 ppm over 4096 flits (0.82 word)
     -
     - 1
   * - ``EB_DEPTH``
     -
     - 16

The planned 12 entries overflow in the worst phase. Sixteen is also a power of
two, so the 5-bit pointers stay Gray-coded through the wrap.

Drift stays within one word only because the far end puts a PAD word next to
each ALIGN on the faster lane and the lane capture drops it. ALIGN words are at
most 4096 flits apart, and 4096 x 200 ppm is less than one word. They are at
least 32 flits apart, because an ALIGN of one lane can be lost at a lane
release. The deskew discards such a lone ALIGN after 9 words of the other
lane, and the skew (8 words), the spread of the two lanes' releases (4 words)
and a PAD add 13 more, so pairs 22 or more flits apart never pair across flit
slots.

Lane crossing latency
~~~~~~~~~~~~~~~~~~~~~

A lane word is taken by the lane capture register at lane edge e0 and written
to the buffer with its write pointer at e1. In the core clock the pointer is
taken by the first synchronizer stage at c1, the first core edge after e1, and
by the second at c2. The deskew pops the pair and holds the flit in its output
register, the parser's input, at c3. The parser's output registers, which
drive the partition's pins, hold an ACK or a credit at c4. A NACK enters the
NACK queue at c4 and reaches the pins at c5 when the queue was empty and a
NACK credit is held.

.. list-table::
   :header-rows: 1

   * - interval
     - minimum
     - maximum
   * - e1 to c1
     - just over 0
     - 1 core cycle, 2 when the first stage resolves late
   * - write (e1) to the flit at the parser (c3)
     - 2 core cycles (1.83 ns)
     - 4 core cycles (3.66 ns)
   * - lane edge e0 to an ACK or credit at the partition's pins (c4)
     - 1 lane cycle + 3 core cycles (4.02 ns, 4.4 core cycles)
     - 1 lane cycle + 5 core cycles (5.85 ns, 6.4 core cycles)
   * - lane edge e0 to a NACK at the partition's pins (c5)
     - 1 lane cycle + 4 core cycles (4.94 ns, 5.4 core cycles)
     - 1 lane cycle + 6 core cycles (6.77 ns, 7.4 core cycles)

The interface rounds the last two rows to whole core cycles, and the bench
subtracts the NACK row to measure the NACK bound at the top's ports.

NACK to resend
~~~~~~~~~~~~~~

The first resent word must reach the target plane within 14 core cycles of the
NACK, without contention, for every partition and every cell length. Cycle 0
is the cycle in which the source partition presents ``nack_valid``, and the end
is the header beat at the target plane's MAC port.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - place
     - step
   * - 0
     - partition
     - NACK at the partition's output register
   * - 1
     - trunk strip
     - NACK repeater register
   * - 2
     - west leg
     - one grant over eight planes
   * - 3
     - descriptor macro
     - descriptor address registered in the macro
   * - 4
     - west leg
     - read data compared with the NACK and the slot state, result registered
   * - 5
     - replay banks
     - word 0 address registered in its two banks, ``inN_ready`` low on the
       cell's pipe
   * - 6
     - west leg
     - bank data in the pipe bus source register
   * - 7 to 8
     - trunk strip
     - two repeater stages, pipe select
   * - 9
     - partition
     - pipe input register
   * - 10
     - partition
     - transmit buffer write
   * - 11
     - partition
     - header beat in the output stage's port entry, at the MAC port

That leaves 3 cycles of margin, which any extra repeater stage or a stage
between the compare and the bank read would use up. A granted NACK takes the
descriptor port ahead of the stamper, whose pipe is held for that cycle, so a
descriptor write never delays the grant. The replay timeout sweep reads the
port in one cycle of every four and can hold a grant for that cycle, which the
margin covers. The top carries an assertion that the
first word is at the partition's pipe input at most 9 cycles after
``nack_valid``, and the partition one that its header beat follows within 2
cycles.

With both pipes saturated the resend also waits for a plane with space for W
words and no open cell. A plane frees one word every 4 beats, so at the MAC's
5 of 7 ready rate some plane has 4 free words within 23 cycles. The 11 cycles
of the path and those 23 make 34, and the saturated bound of the interface
leaves the rest for a new cell still open on the chosen plane.

Transmit output stage
~~~~~~~~~~~~~~~~~~~~~

The MAC's ``tx_ready`` arrives late in the cycle. The top leaves 365 ps of
the period outside its pins, and its port buffer, hold buffers and wire to
the partition pin take up to 100 ps more. The partition is therefore built
with 465 ps outside on ``tx_ready`` and on the ``tx_*`` outputs, and
``tx_ready`` reaches only the output stage and the gearbox's idle count. The
gearbox advances on the stage's registered room flag.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register
     - loads
     - with
   * - port entry (``tx_valid``, ``tx_first``, ``tx_last``, ``tx_data``)
     - in every cycle in which it is empty or ``tx_ready`` is high
     - the spare entry's beat while that is held, else the gearbox's
   * - spare entry
     - on every beat that the gearbox hands over
     - the gearbox's beat
   * - held flag
     - set by a beat that the port entry cannot take, cleared whenever the
       port entry loads
     -

The gearbox hands over a beat whenever no beat is held. In the cycle in which
the MAC stops taking beats it may still hand one over, and the spare entry
holds that beat, so two entries are enough. While the MAC takes every beat
nothing is held, and each beat reaches the port entry in the cycle after the
gearbox builds it. The stage therefore adds no cycle to the header beat, and
the NACK to resend path keeps its 11 cycles.

The spare entry copies every beat and always holds the latest one. The
gearbox folds that beat into the CRC as the next beat enters the stage, so
the CRC covers each frame whatever the MAC's ready pattern. The quiet-interval
sync waits for an empty port entry, and the idle count clears on a transfer
at the port.

Transmit space loop
~~~~~~~~~~~~~~~~~~~

The space of a word returns to the spray in a loop of 8 cycles: the
``space_return`` register (0), a trunk repeater (1), the spray's space count
(2), the spray's choice (3), the bus source register (4), two repeater stages
(5 and 6), the partition's pipe input register (7) and the buffer write (8).
The MAC takes at most one beat a cycle, so it drains 2 words in that loop. A
new cell must be whole before its header beat, which holds up to 4 words. The
buffer therefore needs 4 + 2 = 6 words to keep the MAC busy, and 8 words leave
2 words, or another 8 cycles of loop, as margin. Two cells of store and
forward, freed only when a whole cell has left, idle the MAC behind short
cells and miss the throughput goal.

Throughput bound
~~~~~~~~~~~~~~~~

Every MAC takes a beat on about 5 of 7 core cycles (100 Gb/s against 140), so
the eight planes take at most 40/7 = 5.71 beats a cycle. A cell of W words
costs 4W + 2 beats.

.. list-table::
   :header-rows: 1

   * - W
     - beats per cell
     - cells a cycle that the planes take
     - cells a cycle that the ingress offers, mixed destinations
   * - 1
     - 6
     - 0.95
     - 1.00
   * - 2
     - 10
     - 0.57
     - 1.00
   * - 3
     - 14
     - 0.41
     - 0.67
   * - 4
     - 18
     - 0.32
     - 0.50

The ingress offers more than the planes take at every length, so a sustained
workload of random lengths keeps every MAC busy and the figure
``tx_util_permille`` (MAC beats per 1000 MAC-ready cycles over all planes) is
limited only by the block's own gaps. The goal is at least 990. Far-end credit
of 16 cells a plane covers a round trip of 16 one-word cells, about 134 core
cycles.

Short-packet start limit
~~~~~~~~~~~~~~~~~~~~~~~~

Each packet costs a read and a write of its sequence macro, and the two
single-port macros give two accesses a cycle. At most one packet a cycle
therefore starts over both pipes, and one every second cycle in each macro.
No faster scheme exists within the two 256x32 macros.

.. list-table::
   :header-rows: 1

   * - packets
     - destinations
     - starts a cycle, both pipes
     - words a cycle per pipe
   * - W words
     - alternating between the macros
     - 1
     - min(1, W/2)
   * - W words
     - all in one macro
     - 0.5
     - min(1, W/4)
   * - 4 words
     - any
     - 0.5
     - 1

Each pipe thus accepts one word a cycle for packets of four words with any
destinations, half a word for one-word packets with alternating destinations
and a quarter when every destination falls in one macro. A pipe that runs
alone with one-word packets and alternating destinations starts 2 in 3
cycles. It can never start more than 3 in 4, because the replay timeout sweep
takes its descriptor port in one cycle of every four.

The planes bound four-word packets below the start limit. With every MAC ready
on every cycle the eight planes take 8 x 16/18 = 7.1 data beats a cycle, which
is 0.89 words a cycle per pipe. The ``start_rate`` run therefore measures with
every MAC ready and far-end credit never short, and expects the rates of the
table for one-word packets, 2 in 3 for one pipe alone and 0.89 words a cycle
for four-word packets, each
to within 5%.

Partition and die size
~~~~~~~~~~~~~~~~~~~~~~

The first estimate takes 24,000 cells a partition and 18,000 at the top, at
0.17 um2 a synthesized cell with a third of them flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - partition term
     - um2
     - growth
   * - 24,000 cells x 0.17 um2
     - 4,080
     -
   * - scan flip-flops, 8,000 x (0.36 - 0.29) um2
     - 560
     - 14%
   * - taps, clock tree and repair
     - about 460
     - 11%
   * - placed cells
     - 5,100
     - 25%
   * - at 58% utilization
     - 8,800
     -

The estimate gives a partition of 92 x 95 um (8,740 um2), and at the full 30%
growth of the architecture's estimate it would need 92 x 100 um. The first
placement corrected it. It placed 3,512 um2 of cells in 92 x 95 um, 42% of the
core. With 8% more for the clock tree, hold buffers and routing repair, 58%
after routing needs a core of 6,522 um2, so the partition was first 92 x 75 um
and placed at 54%. Routed, the port buffers, hold cells and the tree took it to
61.8%, 14% over the placed area. The partition is therefore 92 x 81 um: it
places at 49.9% and routes at 57.2% (run *port lane hold* and the own
floorplan check on the routed partition). The row holds 8 x 92 um of
partitions and 7 channels of 11.8 um, 818.6 um of the 840 um south edge. The
placer snaps each partition to the grid, which moves a channel by up to
0.15 um, so no channel exceeds 12 um.

The top holds 46,794 um2 of macros: sixteen banks of 33.25 x 84 um, two
descriptor macros of 16.72 x 42 um and two sequence macros of 8.36 x 42 um.
The banks take half of the upper west leg (420 x 210 um). The first synthesis
of the top gives 16,346 flip-flops where the estimate assumed about 6,000. The
slot tables, the three 1,180-bit register stages of the pipe bus and the
counters of the register map take most of them, so the top is far larger than
its estimate of 18,000 cells. The die stays the 840 x 420 um bounding box less
the telemetry quarter, 264,600 um2, because the legs and the trunk strip hold
that logic at low density.

The planned sizes are corrected to what the first synthesis found with
``EB_DEPTH`` at 16, the top of its accepted range:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - estimate
     - planned
     - reason
   * - ``rseq_top``
     - 18,000 cells
     - 60,000 cells
     - 16,346 flip-flops of slot tables, pipe-bus stages and counters
       (53,817 cells at the first synthesis)
   * - ``rseq_port``
     - 24,000 cells
     - 14,000 cells
     - smaller than its estimate even at the deepest elastic buffer
       (13,945 cells at the first synthesis)

The outline is fixed with them: the top's bounding box is 840 x 420 um
(352,800 um2) and a partition is 92 x 81 um (7,452 um2).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 16 28

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - domain
   * - ``core_clk``
     - switch PLL
     - 0.91428 ns
     - 25 / 8 ps
     - top and every partition
   * - ``pP_rxL_clk``, ``rxL_clk``
     - lane CDR, 781.25 MHz +-100 ppm
     - 1.27987 ns
     - 30 / 8 ps
     - lane side of one elastic buffer
   * - ``cfg_clk``
     - outside, asynchronous
     - 4 ns
     - 25 / 8 ps
     - register port
   * - ``scan_clk``
     - tester
     - 10 ns
     - 25 / 8 ps
     - shift mode only

The lane period is that of the +100 ppm edge. Every clock is asynchronous to
every other. In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the
``shift`` mode both are 1 and a ``clock_mux`` in front of every domain selects
``scan_clk``: the ``core_clk`` and ``cfg_clk`` muxes at the top, and the two
lane muxes in each partition. The top feeds the partitions' ``scan_clk`` pins
from the output of its ``core_clk`` mux, which carries ``scan_clk`` in shift,
so every register of a partition shifts on the same tree as its core side and
the top's core registers. Fed straight from the pin, the lane registers
shifted about 400 ps ahead of the core tree, and the flat timing of the shift
mode missed hold by 692 ps.

.. list-table:: Clock tree budgets
   :header-rows: 1

   * - clock
     - insertion
     - skew
   * - ``core_clk``, top pin to a partition pin
     - 345 ps
     - 40 ps between top sinks and partition pins, each pin advanced by the
       partition's own insertion
   * - ``core_clk``, partition pin to its sinks
     - 250 ps
     - 60 ps designed, 80 ps limit
   * - ``core_clk``, top pin to any sink
     - 595 ps
     - 100 ps across the hierarchy
   * - lane clock, partition pin to its sinks
     - 350 ps
     - 80 ps

The lane clocks reach the partition pins straight from the top's pins at the
south edge, without buffers. Every Gray pointer bus (``write_gray`` into
``u_write_gray_sync`` and ``read_gray`` into ``u_read_gray_sync``) must arrive
within 500 ps, with all bits within 60 ps of each other.

Resets
------

No port accepts a transfer while the logic behind it is in reset, and the
interface gives what each port does during and in the first cycle after each
reset. ASAP7 has no scan flip-flop with an asynchronous reset, so every register
except those inside ``reset_sync`` has a synchronous reset. A reset
synchronizer asserts at once and releases on its second edge, and in
``scan_mode`` its output is forced inactive so that shift works.

``core_rst_n`` is synchronized once at the top (``u_core_reset``) and then
sent to every top unit and every partition as a registered reset tree of equal
depth, at most 4 stages, so every core register leaves reset in the same cycle.
Nine more synchronizers of the core reset, one beside each plane's transmit
port and one beside the ingress ports, clear every ``pP_tx_valid`` and
``inN_ready`` at once, since the tree reaches the logic behind them two edges
later. The cfg
reset synchronizer's output clears ``reg_ack`` in the same way.
The top's space and NACK queues and the partitions' buffers and NACK credits
therefore restart together. In every partition the lane side of both elastic
buffers is reset with the core, because the read side loses its pointers.
``cfg_rst_n`` passes through a reset synchronizer in the cfg domain. Each lane
reset passes through one reset synchronizer into its lane domain and a second
into the core domain. The two lane resets of a plane are combined ahead of
both lane-side synchronizers, and the read sides and the deskew leave reset
once both core-side synchronizers have released, so no word taken before a
release is paired with a word of the other lane.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - effect alone
     - minimum length
   * - ``core_rst_n``
     - Clears every core register, the lane side of every elastic buffer and
       the core-side registers, with CTRL, REPLAY_TIMEOUT, CREDIT_LIMIT and
       every counter. Sequences, generations and credit counts restart. The
       sweep then clears the macros and free lists. SESSION and the cfg side
       of the register port keep their state.
     - 8 core cycles (7.3 ns) with every clock running
   * - ``cfg_rst_n``
     - Clears the register port handshake and SESSION. An access in flight is
       abandoned. Traffic is not affected, and the planes keep their session
       while any plane is enabled.
     - 4 cfg cycles (16 ns) with ``cfg_clk`` and ``core_clk`` running
   * - ``pP_rxL_rst_n``
     - Clears the capture and both sides of both elastic buffers of plane P,
       the deskew and plane P's alignment, so both lanes of the plane
       realign. Flits in flight are lost and recovered by the replay timeout
       and the running credit count.
     - 4 cycles of its lane clock (5.12 ns) with both lane clocks of plane P
       and ``core_clk`` running

The lengths do not rely on the asynchronous assertion of the synchronizers:

* The core reset must hold the core side until the lane sides are clear. At
  a partition that takes the lane synchronizer's 2 edges and one more edge to
  clear the write pointer, 3 lane cycles or 3.84 ns, which is 5 core cycles.
  The remaining 3 cycles are margin. The cfg side learns of the reset from
  STATUS, which the sweep holds low for more than 256 core cycles, longer than
  its own synchronizer needs.
* The cfg reset takes 2 cfg edges in its synchronizer and one to drop the
  request. The core side then drops its acknowledge within 4 core cycles
  (3.7 ns), inside the fourth cfg cycle, so the acknowledge synchronizer finds
  it low when it leaves reset.
* The lane reset takes 2 lane edges in its synchronizer and one to clear the
  capture and write pointer, and on the core side 2 core edges and one to
  clear the read pointer (2.74 ns, 2.1 lane cycles). Four lane cycles cover
  both with one lane cycle to spare, and the read pointer is clear before the
  lane side's pointer synchronizer leaves reset.

The initialization sweep starts when the core reset leaves the reset tree. In
sweep cycle r it writes row r of both sequence macros and both descriptor
macros and returns slot r of both pipes to their free lists, so it takes 256
cycles. Every ingress and transmit port stays idle until it ends. STATUS[0]
then rises, within the bound given in the interface.

Scan
----

Every scan chain stays within one functional clock domain, so chains need no
lockup latch. A chain holds about 1000 flip-flops at most.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flip-flops
   * - partition
     - ``core_clk``
     - 6
     - 6,441 by the first synthesis (the transmit buffer holds 4,096)
   * - partition
     - each lane clock
     - 2
     - about 1,100 by the estimate (the 16 entries hold 1,024)
   * - top
     - ``core_clk``
     - 18
     - 16,605 by the synthesis of the first placed top
   * - top
     - ``cfg_clk``
     - 1
     - the cfg side of ``reg_block``

The RTL ties ``scan_out`` low, and the flow swaps the flip-flops and stitches
the chains. The partitions' chains pass through the partition pins to the
top's ``scan_in`` and ``scan_out``. The partition's core chains hold about
1,070 flip-flops each, which is within the target. The top's eighteen core
chains hold about 920 each.

Floorplan
---------

The outline is an L: the 840 x 420 um bounding box with its north-east quarter
(x above 420, y above 210) taken out for the telemetry block, which is blocked
for placement, routing and the power grid. The core stands 1.08 um in from the
die edge, so that the supply straps end clear of the edge pins.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - region
     - extent (um)
     - contents
   * - partition row
     - y 5.4 to 86.4
     - ``u_port0`` to ``u_port7`` west to east, 92 x 81 each, 11.8 um
       channels, with eight rows under the partitions for the port buffers
   * - trunk strip
     - y 86.4 to 136.4, full width
     - both pipe buses east-west on M4 and M6, pipe selects and repeaters
       above each partition, NACK, ACK, credit and space repeaters
   * - west leg, lower
     - x 0 to 420, y 136.4 to 210
     - ingress stages, stampers, sequence and descriptor macros,
       ``nack_arb``, ``cell_alloc``, ``spray``
   * - west leg, upper
     - x 0 to 420, y 210 to 420
     - replay banks, pipe 0 in the west half and pipe 1 in the east half, each
       as two rows of two mirrored pairs with pin edges facing a shared
       channel, and ``reg_block`` on the north edge

The channels between partitions hold cells only in their lowest 20 um (the
core reset synchronizer and port buffers), and above that carry wires only,
since no wire leaves a channel but through the trunk. The last register of
each pipe bus, which broadcasts the word to all eight partitions, stands in a
fence at x 380 to 460 um in the middle of the trunk.

Every macro has its pins on one M4 edge and stands R0 or MY, never rotated.
Ingress pins are on the west edge around y = 210, the scan ports on the west
edge and the register port on the north edge of the west leg. ``core_clk``
enters on the south edge in the channel between ``u_port3`` and ``u_port4``.
Each partition's lane and transmit pins are on its south edge, over the die's
south edge, in the order rx0, rx1, tx. Its pipe, flit and status pins are on
its north edge on M5 and M3.

Inside a partition the lane capture, elastic buffers and Gray synchronizers
sit at the south edge beside the lane pins, the transmit buffer and gearbox in
the middle, and the pipe input at the north edge. The top's buses reach the
partitions only on M5 stubs at their north edges, so no top-level bus runs
over a Gray crossing. The trunk's 1,170 bus wires take about two thirds of the
M4 and M6 tracks of the strip.

Partitions route up to M6 and bring their supplies out on M6 straps. The top
routes up to M7, joins the partitions from M7 and carries its own straps on M8
and M9, wide over the bank field. The static IR drop limit of 2% of the supply
is shared as 0.6% inside a partition and 1.4% at the top, because the top
carries the 103 mW of the macros (16 x 6 + 2 x 2 + 2 x 1.5 mW) over the bank
field at about 1.2 W/mm2, while a partition's own drop is small. The sources
of the IR analysis are points on the top's highest straps at a pitch of 40 um,
standing for the chip grid above.

Power grid
~~~~~~~~~~

The top's grid is sized from the current that it carries. At the workload's
power at SS (249 mW with the macros' 103 mW) each rail carries 395 mA from
about 180 source points, one for each rail in every 40 um square. Over the
bank field a square draws about 1.9 mW, so its source delivers 3 mA, and the
squares of the sequence and descriptor macros deliver up to 4.6 mA. The top's
share of the drop is 1.4% of 0.63 V, 8.8 mV, and the grid is designed for
7.6 mV (1.2%).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 20 32

   * - layer
     - strap width (um)
     - pitch for each rail (um)
     - sheet resistance for each rail (ohm/sq)
     - role
   * - M9
     - 2.0
     - 10
     - 2.0
     - carries the sources north-south
   * - M8
     - 2.0
     - 10
     - 2.0
     - spreads them east-west
   * - M7
     - 0.544
     - 10.8
     - 8.0
     - joins M8 to M6 and to the partitions' M6 straps
   * - M6
     - 0.288
     - 5.4
     - 7.1
     - east-west over the cells and macros
   * - M5
     - 0.120
     - 5.4, and 2.7 over the macros
     - 21, and 10 over the macros
     - joins the rails and the macros' M4 pins

A layer's sheet resistance for each rail is its own (0.40 ohm/sq on M7 to
M9, 0.38 on M6, 0.46 on M5) times the pitch over the strap width. A point
source that feeds a mesh of sheet resistance R over a square of half-width
20 um drops about R I ln(20 um / 1 um) / 2 pi, where R is the geometric mean
of the east-west and north-south sheet resistances. With M6 and M7 beside
them, M8 and M9 give about 1.6 ohm/sq, so a 4.6 mA source drops about 3.5 mV.
The first layout's 1.6 um straps, 20 um apart on M8 and 40 um on M9, gave
about 3.6 ohm/sq and 8 mV. M8 and M9 carry no signal at the top, and 2 um is the widest
strap that the deck allows on them, so the width comes as more straps.

Each source point sits on a crossing of its rail's M9 and M8 straps, where
the via array joins the two, because the analysis joins a strap between two
crossings only to the array above it. Points halfway between the M8 straps
fed the grid through up to 12 um of M9 (3 ohm at 4.6 mA, 14 mV), which is
why the first layout dropped 3.53% on VDD against 2.00% on VSS, whose points
happened to stand 2 um from an array.

The memories' supply pins are M4 stripes 0.096 um wide, 5 ohm/um, across
the macro. Extra M5 straps over each macro give every stripe a via of each
rail every 2.7 um, and the core grid's M6 joins them to M7.

Power
-----

Power is judged at SS on the testbench's workload run (both pipes saturated,
every MAC ready on 5 of 7 cycles), over the whole run. Each SRAM counts with
6 mW (256x256), 2 mW (256x64) or 1.5 mW (256x32) beside its view, and each
partition copy with the figure of the partition's own run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - target
     - release 1.0
     - limit
     - saving
   * - ``rseq_top`` in all, the sign-off command's ``power_mw``
     - 251.2 mW
     - 213.5 mW
     - 15%
   * - standard cells, the top's own and eight partition copies
     - 84.8 mW
     - 72.1 mW
     - 15%

The sign-off command judges the first by a goal of the top's run. The second
is the top's own cells in the flow's power report (``make power-top``) plus
eight times the partition's ``power_mw``, and ``make power-target`` judges it.
Both leave every timing, clock, floorplan and test target of release 1.0 as
it stands.

Clocks and wide buses stand still where their work allows:

* Each SRAM is clocked only in cycles that access it, through a clock gate
  on its ``enable``.
* The pipe bus gives a partition all zeros on ``pipe_*`` in a cycle that
  carries no word for it, and the partition loads its word register only
  when ``pipe_valid`` is high. The register keeps its last word otherwise,
  and nothing reads it then.

The ingress entries and the pipe bus trunk keep their clocks. A clock gate
over an ingress entry would stand far ahead of its 534 registers in the
tree, and its enable, which follows the ``inN_`` ports in the same cycle,
would miss the gate's setup. The trunk's stages hold a word in 41% of the
workload's cycles, but a gate over a stage put its 589 registers 592 to
642 ps after the clock pin in two layouts, against the insertion limit of
595 ps across the hierarchy (581 ps in release 1.0). Eight gates a stage
still put them at 623 ps, and missed setup by 102 ps at global route.

A replay bank's write data stays on the pipe's whole write bus. Zeroing it
for the banks that are not written took the bus's repeaters from 5.5 to
4.6 mW, but the 4,096 gates that did it took as much again in switching and
leakage (*Runs*, record *Power of release 1.1*).

Test plan
---------

The self-checking testbench drives ``rseq_top`` at its ports only, with a
far-end model per plane and a reference model that checks every accepted
packet: it is delivered at least once with its data, sequence, header and CRC,
sequences of a destination arrive in order after duplicate removal, and no
cell is lost, freed twice or resent with another cell's data. A watchdog fails
a run that stops making progress.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - what it does
     - rules and findings covered
   * - ``workload``
     - Sustained traffic, every MAC ready on 5 of 7 cycles, both pipes offered
       random lengths and destinations every cycle, ACKs and credits after a
       fixed round trip, a few NACKs. Prints ``FIGURE tx_util_permille``.
     - throughput bound, transmit space loop, R4, frame and CRC formats,
       sent count in order
   * - ``ppm``
     - Lanes at +100 and -100 ppm with 8 words of skew, swept over lane
       phases, more than 20 drift words, PAD after ALIGN on the fast lane.
       Prints ``FIGURE eb_errors`` from EB_OVERFLOW and EB_UNDERFLOW.
     - elastic buffer depth, R1, lane drift and PAD removal
   * - ``latency``
     - NACK to header beat with ``u_port0`` and ``u_port7`` as source and as
       target, every cell length, without contention.
     - NACK bound, lane crossing latency, R3
   * - ``contention``
     - Both pipes and a resend aimed at one plane, also right after reset
       when both stampers would pick plane 0. Both pipes start packets for
       one destination in one cycle. ACK and NACK for one slot in one cycle.
       Includes ``resend_into_open_cell``.
     - open-cell lock, resend priority, sequence order, R2
   * - ``saturate``
     - Ingress saturated while single NACKs arrive, each resend checked
       against the saturated bound. Includes
       ``nack_read_against_descriptor_write`` and ``resend_slot_insertion``.
     - saturated resend bound, descriptor port priority, R3
   * - ``nack_storm``
     - NACKs on every plane at zero far-end credit, NACK queues overflowing,
       then credit returns.
     - NACK queue and credits, NACK_DROPS, ACK and credit never wait,
       timeout recovery, R5
   * - ``stale``
     - Duplicate and stale ACKs and late NACKs for a reallocated slot, an ACK
       during a resend read, a NACK for a pending cell, the timeout against
       a late ACK, a packet whose words arrive slower than a short replay
       timeout, and a plane stalled past the copy lifetime with one started
       and one unstarted copy. Includes the protocol models' cases
       ``stale_ack_reallocated_slot``, ``stale_ack_wrapped_generation``,
       ``ack_cancels_pending_resend``, ``ack_clears_resend_pending``,
       ``queued_resend_after_reallocation``, ``timeout_during_cell_write``,
       ``ack_between_grant_and_compare``, ``ack_in_compare_cycle`` and
       ``double_ack_same_cycle``.
     - ACK release rule, generation, timeout start, copy lifetime, R6
   * - ``lane_reset``
     - Each lane reset in mid-traffic, and frames lost on the transmit link.
       Includes ``lost_cell_credit_repair`` and ``lost_ack_duplicate_reack``.
     - lane reset effect, replay timeout, running credit, sent count, R7
   * - ``start_rate``
     - Acceptance rate for one-word packets with alternating and with
       one-macro destinations, and for four-word packets.
     - short-packet start limit, R8
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset ends, and each reset at its minimum length alone and
       together, from a random state and in each cycle of a register
       transfer.
     - reset effects and lengths, sweep length, no transfer during reset
   * - ``registers``
     - Reset values, read and write of every register, unmapped and
       read-only addresses, counter saturation, a write against a hardware
       update of the same counter, accesses held during the sweep.
     - register map and handshake
   * - ``sessions``
     - Core reset alone in mid-traffic, a new SESSION and CTRL, sync frames
       and confirmation, flits of the old session dropped, the idle sync
       frame, a SESSION write while planes are enabled. Includes
       ``core_reset_new_session`` and ``core_reset_stale_flits``.
     - session rules, sync frames
   * - (review)
     - The first placed partition's utilization and the floorplan check.
     - partition size, R9
   * - (review)
     - The IR check of the first full pass at both levels.
     - IR split, R10
   * - (review)
     - The congestion map of the top's first global route.
     - trunk tracks, R11

Beyond the bench, the RTL's two NACK-to-resend assertions and the output
stage's own assertion run in every simulation, a scan shift simulation passes
a pattern through every chain, and a four-state simulation checks that no
control output is unknown after reset.

RTL freeze
----------

The RTL is frozen from commit 5507548, after the first full pass took both
levels to GDS and through one whole sign-off run each. A later change to the
RTL needs a reason from a report, a review or a failing test, and the commit
that makes it names that reason.
