Roraima-SEQ interfaces
======================

Packets enter ``rseq_top`` on two ingress pipes and leave as frames on eight
MAC transmit ports, one per plane. Each plane returns flits to the block on
two receive lanes, and a register port on its own clock configures the block
and reads its counters. Every port of one interface shares a prefix. In the
names below P is a plane (0 to 7) and L a lane (0 or 1). The reasons behind
the figures given here are derived in *Roraima-SEQ specification*.

All ports of ``rseq_top`` and ``rseq_port`` are active high unless their
name ends in ``_n``. Outputs of both levels are driven from registers.

Ports of rseq_top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1093.75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, synchronized inside the block
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, synchronized inside the block
   * - ``inN_valid``
     - in
     - 1
     - core_clk
     - ingress word valid (N is the pipe, 0 or 1)
   * - ``inN_ready``
     - out
     - 1
     - core_clk
     - ingress word accepted when ``inN_valid`` and ``inN_ready`` are high
   * - ``inN_first``
     - in
     - 1
     - core_clk
     - first word of a packet
   * - ``inN_data``
     - in
     - 512
     - core_clk
     - packet word, byte 0 in bits [7:0]
   * - ``inN_dest``
     - in
     - 9
     - core_clk
     - destination, valid with ``inN_first``
   * - ``inN_len``
     - in
     - 8
     - core_clk
     - packet length in bytes minus one, valid with ``inN_first``
   * - ``pP_tx_valid``
     - out
     - 1
     - core_clk
     - transmit beat valid
   * - ``pP_tx_ready``
     - in
     - 1
     - core_clk
     - MAC takes the beat
   * - ``pP_tx_first``
     - out
     - 1
     - core_clk
     - header beat of a frame
   * - ``pP_tx_last``
     - out
     - 1
     - core_clk
     - last beat of a frame
   * - ``pP_tx_data``
     - out
     - 128
     - core_clk
     - beat data
   * - ``pP_rxL_clk``
     - in
     - 1
     -
     - recovered lane clock, 781.25 MHz +-100 ppm
   * - ``pP_rxL_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset from the PCS
   * - ``pP_rxL_valid``
     - in
     - 1
     - pP_rxL_clk
     - lane word valid
   * - ``pP_rxL_data``
     - in
     - 64
     - pP_rxL_clk
     - lane word
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - access request (level)
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - access done (level)
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high, 0 for writes
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in the shift mode, selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 99
     - scan_clk
     - chain inputs, see the chain table
   * - ``scan_out``
     - out
     - 99
     - scan_clk
     - chain outputs

.. list-table:: Scan chain index at the top
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - functional domain
   * - 10P + c, c = 0 to 5
     - partition P chain c
     - core_clk
   * - 10P + 6, 10P + 7
     - partition P chains 6 and 7
     - pP_rx0_clk
   * - 10P + 8, 10P + 9
     - partition P chains 8 and 9
     - pP_rx1_clk
   * - 80 + k, k = 0 to 17
     - top chain k
     - core_clk
   * - 98
     - top chain 18
     - cfg_clk

Ingress pipes
-------------

A packet is 1 to 256 bytes and takes W = ``len``/64 + 1 words (that is,
``len[7:6]`` + 1). Its words are W accepted words of one pipe, the first
marked by ``inN_first``. Idle cycles may fall between them. Bytes beyond
``len`` in the last word are carried and covered by the CRC but carry no
meaning. The block holds ``inN_ready`` low during a core reset and the
initialization sweep, and may hold it low in any other cycle, for the
short-packet start limit, for a resend on the pipe or while no slot or plane
can take the packet. The source may change ``inN_valid`` and the word
freely while the word is not accepted. The block counts a packet's words from
its ``len``, so a word that should start a packet but lacks ``inN_first`` is
accepted and discarded, and ``inN_first`` on a later word of a packet is
ignored.

Each packet is stamped with its destination's next sequence number. Sequences
of one destination are consecutive in the order in which the packets' first
words are accepted, and first words accepted in the same cycle on both pipes
for one destination take the sequence of pipe 0 first. The first packet of a
destination after a core reset has sequence 0.

Transmit frames
---------------

A beat transfers when ``pP_tx_valid`` and ``pP_tx_ready`` are both high. Once
``pP_tx_valid`` is high it stays high with the same beat until the transfer.
Within a frame ``pP_tx_valid`` stays high from the header beat to the last
beat, so the only idle beats are those that the MAC causes with ``pP_tx_ready``.

A cell frame has 4W + 2 beats: the header beat (``pP_tx_first``), 4W data beats
and the CRC beat (``pP_tx_last``). Data beat b of word k (b = 0 to 3) is
``data[128b+127:128b]`` of that word, in order of k and then b. A sync frame
is one beat with both ``pP_tx_first`` and ``pP_tx_last`` high.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - cell header
     - sync frame
   * - [1:0]
     - type
     - 0
     - 1
   * - [9:2]
     - session
     - the plane's session
     - the plane's session
   * - [25:10]
     - sent_count
     - cells that the plane has received from the top since the last reset
       or session change, this cell included, modulo 2^16
     - cells whose header the plane has sent, and cells that it has dropped at
       the end of their copy lifetime, since the last reset or session change,
       modulo 2^16 (a cell still in the transmit buffer is not counted)
   * - [57:26]
     - seq
     - sequence number
     - 0
   * - [66:58]
     - dest
     - destination
     - 0
   * - [74:67]
     - len
     - bytes minus one
     - 0
   * - [83:75]
     - handle
     - cell handle {pipe, slot}
     - 0
   * - [91:84]
     - gen
     - slot generation
     - 0
   * - [92]
     - resend
     - 1 for a resent copy
     - 0
   * - [127:93]
     - zero
     - 0
     - 0

The CRC beat carries the CRC-32 of IEEE 802.3 in bits [31:0] and zero in bits
[127:32]. It is computed over the header beat and every data beat, each beat
taken as 16 bytes with byte i in bits [8i+7:8i], in the usual reflected form
(polynomial 0xEDB88320, initial value 0xFFFFFFFF, final complement). A cell
that outlives its copy lifetime after its header was sent carries the
complement of that value, so the far end discards it. A sync frame carries no
CRC beat.

A plane sends sync frames only while ``link_enable`` is high, aligned or not.
It sends one after ``link_enable`` rises or its session changes, and another
after every 512 core cycles without a transfer. Cells go ahead of a due sync
frame. A sync frame due after an enable or a session change is sent once no
cell is ready, and a quiet-interval sync is not sent when a cell transfers
first, because the transfer restarts the 512 cycles.

Receive lanes
-------------

A lane word is taken on the rising edge of its lane clock when
``pP_rxL_valid`` is high. Every flit of 128 bits travels as two lane words in
the same flit slot: ``flit[63:0]`` on lane 0 and ``flit[127:64]`` on lane 1.
Flit halves always have bit 63 clear. A word with bit 63 set is a control
word.

.. list-table:: Lane control words
   :header-rows: 1

   * - word
     - value
     - use
   * - ALIGN
     - ``64'hA5A5_0F0F_C3C3_3C3C``
     - sent on both lanes in the same flit slot, at least 32 and at most 4096
       flits apart
   * - PAD
     - ``64'hDA5A_F0F0_3C3C_C3C3``
     - inserted by the far end directly after an ALIGN on a lane whose clock
       runs fast, dropped at the lane capture
   * - any other
     - bit 63 set
     - takes its flit slot and makes that flit a flit error

.. list-table:: Flit
   :header-rows: 1

   * - bits
     - idle
     - ACK and NACK
     - CREDIT
   * - [127:124]
     - type 0
     - type 1 (ACK) or 2 (NACK)
     - type 3
   * - [123:116]
     - ignored
     - session
     - session
   * - [16:9]
     -
     - gen
     -
   * - [8:0]
     -
     - handle
     -
   * - [15:0]
     -
     -
     - running count of buffers freed by the far end, modulo 2^16

Bits not listed are zero from the far end and ignored by the block. A flit is
a flit error, counted once in FLIT_ERRORS and dropped without a session check,
when either half is a control word other than ALIGN and PAD or its type is 4
to 15. An ACK, NACK or credit flit whose session differs from the plane's
session is dropped and counted in SESSION_DROPS, and idle flits are not
checked. A credit flit of the plane's own session sets the plane's session
confirmation, which a core reset, a change of the plane's session and a low
``link_enable`` clear. Credit flits of plane P refer to the far-end buffers of
plane P, while an ACK or NACK may arrive on any plane for a cell sent on any
plane.

The partition pairs its two lanes by their ALIGN words and discards the pair.
A plane is aligned from its first matched ALIGN pair until a realignment, a
lane reset or a core reset. While the plane is not aligned, each lane's words
are discarded up to its next ALIGN, and a lane that holds an ALIGN at its head
waits at most 8 words for the other lane's ALIGN before it discards its own.
While the plane is aligned, an ALIGN at the head of one lane without an ALIGN
at the head of the other is a realignment, counted in REALIGNS, after which
flits are discarded until the next matched pair.

Each lane has an elastic buffer of 16 words. A word that arrives while the
buffer is full is dropped and counted in that lane's field of EB_OVERFLOW. An
underflow is counted in EB_UNDERFLOW for lane L in every core cycle in which
the plane is aligned, the read side of lane L sees it empty and that of the
other lane sees 13 words or more. The stated skew and drift leave at most 12
words on the read side, so neither count moves in normal operation.

Far end
-------

The block relies on the far end of every plane for the following:

* It accepts a cell only with a good CRC and the session it has adopted. It
  adopts a new session from a sync frame that carries a session other than
  its own, starts its sequence state, its counts and its freed count at zero,
  and then drops every frame of another session.
* It answers each sync frame of its session with at least one credit flit of
  that session.
* It discards a duplicate by destination and sequence, and acknowledges every
  good cell, duplicates included, with an ACK that echoes the cell's handle
  and gen. An ACK must reach the block's lane pins within 3,000 core cycles
  of the cell's CRC beat, and one that would be later must be dropped,
  because the generation width allows no later ACK.
* It keeps a count of the cells it has received on each plane. When a header
  or sync frame shows a ``sent_count`` ahead of that count, it adds the
  missing cells to its freed count, because those cells will never take a
  buffer.
* Its credit flits for plane P carry the running freed count of plane P.
* It inserts PAD after ALIGN as stated above and keeps the skew between the
  two lanes of a plane within 8 words.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is high, and for a
   write it is 0.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after
   it has seen ``reg_ack`` low.

Outside a core reset and its initialization sweep, ``reg_ack`` rises between 2
and 8 cfg cycles after ``reg_req``. During a core reset and the sweep, an
access to any register other than ID and SESSION is held with ``reg_ack`` low
until the sweep ends and is then performed on the reset state. ID and SESSION
are held on the cfg side and answered there at all times. Addresses that are
not in the map read 0 and ignore writes, and writes to read-only registers are
ignored. Bits outside the fields of the table read 0 and ignore writes, and
REPLAY_TIMEOUT reads back as written. A CTRL write acts on every cell whose
first word is accepted after ``reg_ack`` rises.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 6 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x5E00_0001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [7:0] plane enable, bit P for plane P
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] initialization done, [15:8] plane P aligned in bit 8+P,
       [23:16] plane P session confirmed in bit 16+P
   * - 0x00C
     - SESSION
     - RW
     - 0
     - [7:0] session number, reset by ``cfg_rst_n`` only
   * - 0x010
     - REPLAY_TIMEOUT
     - RW
     - 64
     - [15:0] replay timeout in units of 64 core cycles, 0 disables, values
       above 65,504 act as 65,504
   * - 0x014
     - CREDIT_LIMIT
     - RW
     - 16
     - [15:0] far-end buffers per plane
   * - 0x020
     - NACK_RESENDS
     - counter
     - 0
     - [31:0] matched NACKs that set a cell's resend pending
   * - 0x024
     - NACK_MISMATCH
     - counter
     - 0
     - [31:0] NACKs whose compare failed (slot free, not complete or another
       generation)
   * - 0x028
     - TIMEOUT_RESENDS
     - counter
     - 0
     - [31:0] replay timeouts that set a cell's resend pending
   * - 0x02C
     - ACK_STALE
     - counter
     - 0
     - [31:0] ACKs that freed nothing, including those dropped at a full
       ACK queue

Each plane P has a block of counters at 0x100 + 0x20P.

.. list-table:: Plane counters
   :header-rows: 1
   :widths: 10 20 70

   * - offset
     - name
     - content
   * - 0x00
     - EB_OVERFLOW
     - [15:0] lane 0, [31:16] lane 1
   * - 0x04
     - EB_UNDERFLOW
     - [15:0] lane 0, [31:16] lane 1
   * - 0x08
     - NACK_DROPS
     - [31:0] NACK flits dropped because the partition's NACK queue was full
   * - 0x0C
     - FLIT_ERRORS
     - [31:0] flit errors
   * - 0x10
     - SESSION_DROPS
     - [31:0] ACK, NACK and credit flits of another session
   * - 0x14
     - REALIGNS
     - [31:0] realignments
   * - 0x18
     - CELLS_SENT
     - [31:0] cells whose first word the top delivered to the plane

Every counter resets to 0 on a core reset, counts one per event and
saturates at all ones in each field. A field of 16 bits saturates at 0xFFFF. A
write loads the written value, and an event in the cycle of the write is added
to the written value. A read returns the value before any event of its own
cycle. CTRL, REPLAY_TIMEOUT and CREDIT_LIMIT return to their reset values on a
core reset.

The planes take the session number from SESSION while every plane enable in
CTRL is 0 and keep it while any enable is set. A SESSION write followed by a
CTRL write therefore reaches the planes before the CTRL write does. Because
sequences, generations and credit counts restart only with a core reset, write
SESSION only after a core reset and before the first CTRL write that enables a
plane. A session taken at any other time is applied by the planes (a sync
frame, a new confirmation and the session filter) but not by the top, and
the far end will then discard the traffic.

Ports of rseq_port
------------------

``rseq_port`` is the partition of one plane. Its lane, transmit and scan ports
are those of the top without the ``pP_`` prefix. All other ports are on
``core_clk``, and every output is a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous, from the top's reset tree
   * - ``rxL_clk``, ``rxL_rst_n``, ``rxL_valid``, ``rxL_data``
     - in
     - 1, 1, 1, 64
     - receive lane L, as at the top
   * - ``tx_valid``, ``tx_first``, ``tx_last``, ``tx_data``
     - out
     - 1, 1, 1, 128
     - MAC transmit port, as at the top
   * - ``tx_ready``
     - in
     - 1
     - MAC transmit port, as at the top
   * - ``pipe_valid``
     - in
     - 1
     - one cell word for this plane
   * - ``pipe_first``, ``pipe_last``
     - in
     - 1, 1
     - first and last word of the cell (both on a one-word cell)
   * - ``pipe_data``
     - in
     - 512
     - cell word; every ``pipe_*`` input but ``pipe_valid`` is zero while
       ``pipe_valid`` is low, and the partition does not read it then
   * - ``pipe_seq``, ``pipe_dest``, ``pipe_len``
     - in
     - 32, 9, 8
     - header fields, constant over the cell
   * - ``pipe_handle``, ``pipe_gen``, ``pipe_resend``
     - in
     - 9, 8, 1
     - header fields, constant over the cell
   * - ``ack_valid``, ``ack_handle``, ``ack_gen``
     - out
     - 1, 9, 8
     - one-cycle pulse per ACK flit
   * - ``nack_valid``, ``nack_handle``, ``nack_gen``
     - out
     - 1, 9, 8
     - one-cycle pulse per NACK presented to the top
   * - ``nack_ready``
     - in
     - 1
     - one-cycle pulse, the top granted one NACK of this plane
   * - ``credit_valid``, ``credit_count``
     - out
     - 1, 16
     - pulse with the far end's new running freed count
   * - ``space_return``
     - out
     - 1
     - one-cycle pulse per word of transmit space freed
   * - ``link_aligned``, ``link_confirmed``
     - out
     - 1, 1
     - plane aligned, session confirmed (levels)
   * - ``stat_eb_overflow``, ``stat_eb_underflow``
     - out
     - 2, 2
     - one-cycle pulses per lane
   * - ``stat_nack_drop``, ``stat_flit_error``
     - out
     - 1, 1
     - one-cycle pulses
   * - ``stat_session_drop``, ``stat_realign``
     - out
     - 1, 1
     - one-cycle pulses
   * - ``link_enable``
     - in
     - 1
     - plane enable from CTRL
   * - ``link_session``
     - in
     - 8
     - session number of the plane
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1, 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - chains 0 to 5 on core_clk, 6 and 7 on rx0_clk, 8 and 9 on rx1_clk

The top sends a word to a partition only when it holds a word of that plane's
transmit space, so the partition never drops a pipe word. The top counts 8
words of space per plane after a core reset, spends one for every word that it
sends and gets one back for every ``space_return``. The partition returns a
word's space when the word moves into the gearbox, and returns every word of a
cell that it drops. A new cell (``pipe_resend`` low) may have idle cycles
between its words and is sent once it is stored whole. A resent cell has its W
words on W consecutive cycles and is sent from its first word.

The partition presents a NACK only while it holds a NACK credit. It holds 2
credits after a core reset, spends one for every ``nack_valid`` and gets one
back for every ``nack_ready``. Behind the credits it queues up to 4 NACKs.
ACK and credit flits never wait for NACKs.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - bound
   * - lane edge at the top's pins that takes a flit's later word, to the
       flit's ``ack_valid`` or ``credit_valid`` at the partition's pins
     - 4 to 7 core cycles
   * - the same, to ``nack_valid``, with the NACK queue empty and a NACK
       credit held
     - 5 to 8 core cycles
   * - ``nack_valid`` at the source partition's pins to the resent cell's
       header beat at the target plane's ``tx`` port, without contention
     - at most 14 core cycles
   * - the same, measured at the top's ports from the lane edge that takes
       the NACK flit's later word
     - at most 22 core cycles
   * - a resent cell's first word in the partition's pipe input register
       (one cycle after its pins) to its header beat, with the transmit
       buffer idle and ``tx_ready`` high
     - at most 2 core cycles
   * - ``nack_valid`` to the header beat with both pipes saturated, far-end
       credit on every plane and no other NACK pending
     - at most 64 core cycles
   * - replay timeout of a cell, to its resend pending
     - between 64 x REPLAY_TIMEOUT and 64 x REPLAY_TIMEOUT + 1040 core cycles
       after its last word was written to the replay store or its last resend
       read its last word (1024 of sweep resolution, 16 of its pipeline)
   * - SESSION write to the planes' ``link_session`` while CTRL[7:0] is 0
     - at most 16 core cycles after ``reg_ack``
   * - core reset released at the pin to STATUS[0] and ``inN_ready``
     - at most 280 core cycles

Without contention means that no other NACK or resend is pending and the target
plane is idle with its MAC ready.

A cell keeps the deadline from the REPLAY_TIMEOUT in force when its timeout
starts or restarts. A cell whose deadline passes, or whose timeout starts,
while REPLAY_TIMEOUT is 0 times out when the register is set again before the
sweep's visit of its slot in the deadline's unit of 1024 cycles, and otherwise
4096 x 1024 cycles after its deadline.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is the
following. Where two outcomes are allowed, the bench accepts either and checks
the invariants given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Both pipes start a packet for one destination in one cycle
     - Both get consecutive sequences, pipe 0 the lower.
   * - Both pipes and a resend want one plane
     - A plane carries at most one open cell, from its first word on the pipe
       bus to its last. A new cell that takes a plane in a cycle keeps it, and
       the two pipes take turns when both want one plane. The resend takes
       the next healthy plane, in cyclic order, after the plane that last
       carried the cell, which is that plane itself only when no other is
       healthy. A plane that a resend took is closed to new cells in the next
       cycle. The choice of plane for a new cell is the block's. Frames on one
       MAC port never interleave.
   * - An ACK and a NACK for one slot in one cycle
     - The order is free. Either the ACK frees the slot first and the NACK
       fails its compare (NACK_MISMATCH), or the NACK marks the cell first
       (NACK_RESENDS) and the ACK then cancels the pending resend or, if the
       resend is already reading, counts as stale and the resent copy's ACK
       frees the slot. In every case NACK_RESENDS plus NACK_MISMATCH rises by
       exactly one, the slot is freed exactly once and the cell is resent at
       most once.
   * - An ACK while a resend reads its slot from the replay store
     - The ACK frees nothing and counts in ACK_STALE. The resend completes, and
       the ACK of the resent copy frees the slot. The read lasts from the
       cycle that registers the first bank address to the cycle that reads
       the last word.
   * - An ACK for a cell with a resend pending that has not started
     - The slot is freed and the pending resend is cancelled.
   * - A NACK for a cell already waiting for resend
     - Nothing changes, and neither NACK counter moves.
   * - Several cells of one pipe waiting for resend
     - The pipe starts them in cyclic slot order, from the slot after the
       last waiting cell that it started. A resend that a NACK starts from its
       compare leaves this order unchanged. A waiting cell is therefore
       started before the pipe starts any other waiting cell twice, within
       255 such starts, as long as a healthy plane can take it.
   * - A NACK whose compare falls in the cycle in which the replay timeout
       marks the cell
     - The NACK finds the resend pending, and neither NACK counter moves.
       TIMEOUT_RESENDS rises by one, and the cell is resent once.
   * - The replay timeout and the start of a resend of the cell in one cycle
     - If a NACK started the resend, the timeout's mark stands,
       TIMEOUT_RESENDS rises by one and a second resend follows. If the pipe
       started it as a waiting cell, the timeout finds the resend pending and
       counts nothing.
   * - A NACK that matches while a resend of the cell is reading
     - The cell is marked for resend again.
   * - Several ACKs for one slot in one cycle (from several planes)
     - The slot is freed once, and the others count in ACK_STALE.
   * - A duplicate or stale ACK (slot free, cell not yet complete in the
       replay store, or another generation)
     - Nothing is freed, and ACK_STALE rises by one.
   * - A duplicate or stale NACK
     - Nothing changes, and NACK_MISMATCH rises by one.
   * - The replay timeout and an ACK of the cell (a late ACK)
     - The order is free. Either the ACK frees the slot and the timeout finds
       nothing to do, or the timeout marks the cell (TIMEOUT_RESENDS) and the
       ACK is then treated as an ACK for a cell with a resend pending or
       during its read. The slot is freed exactly once.
   * - An ACK that finds the top's ACK queue of its plane full (4 ACKs of
       that plane waiting)
     - The ACK is dropped and counted in ACK_STALE, also when one of the 4 is
       released in the same cycle. The replay timeout resends the cell, and
       the ACK of the duplicate frees it. Each pipe releases one ACK a cycle,
       and one every second cycle while NACKs or waiting resends of that
       pipe are compared, because each compare reads the pipe's slot table
       ahead of the ACK. No ACK is dropped while the ACKs of one pipe from
       all planes together stay within that rate.
   * - A register write and a hardware update of the same counter in one cycle
     - The counter takes the written value plus the event, saturating.
   * - A NACK flit that finds the partition's NACK queue full
     - The NACK is dropped and counted in NACK_DROPS. ACK and credit flits
       go on, and the replay timeout resends the cell.
   * - A credit flit
     - Its count replaces the plane's freed count, since a plane's credit
       flits arrive in order. The plane has credit while the cells sent to it
       less that count, modulo 2^16, are fewer than CREDIT_LIMIT.

.. list-table:: Accesses during and after each reset
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - during the reset
     - first cycle after it ends
   * - ``core_rst_n``
     - ``inN_ready`` and every ``pP_tx_valid`` low from the fall of
       ``core_rst_n``, without waiting for a core edge. Register accesses other
       than ID and SESSION held. Lane words dropped. An access in flight is
       acknowledged once, and its write is applied either before the reset,
       which then undoes it, or after the sweep.
     - ``inN_ready`` stays low until the sweep ends. ``pP_tx_valid`` stays
       low until the sweep ends and the plane is enabled, and cells wait
       until the plane is aligned and confirmed. An access started in that
       cycle is held until the sweep ends and then performed.
   * - ``cfg_rst_n``
     - ``reg_ack`` low from the fall of ``cfg_rst_n`` and ``reg_req``
       ignored. An access in flight is
       abandoned, and a write in it may or may not be performed. Traffic goes
       on, and the planes keep their session while any plane is enabled.
     - An access whose ``reg_req`` is high in that cycle is performed once
       the cfg side leaves reset, 2 cfg edges later.
   * - ``pP_rxL_rst_n``
     - Both lanes of plane P drop their words, which count in neither
       EB_OVERFLOW nor EB_UNDERFLOW, and plane P is not aligned. Its flits up
       to the first matched ALIGN pair after the reset are lost. Other planes
       and the transmit side go on.
     - Each lane of plane P follows this rule from the later release of
       ``pP_rx0_rst_n`` and ``pP_rx1_rst_n``: words taken at its first 2 lane
       edges after it are dropped, every word from the sixth edge on is
       captured, and the edges between may go either way. The plane aligns at
       the first ALIGN pair that the far end sends from the sixth edge on.
