Roraima-SEQ design review
=========================

The plan was reviewed before design work, and each finding below was shown
with a failing case. The plan was then fixed as the specification states. A
second review of the fixed plan gave R12 to R16, and the protocol models gave
M1 to M16. Every
row names the bench run (``+test=NAME``) or the check that covers it.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 8 words of skew, the early lane holds 9 words when the late lane
       writes, and 6 more arrive while the write pointer crosses, the pair is
       read and the read pointer crosses back, so 12 entries overflow. A
       depth of 12 also breaks Gray coding at the wrap.
     - high
     - ``EB_DEPTH`` = 16, derived as 9 + 3 + 3 + 1.
     - ``ppm`` (``FIGURE eb_errors`` = 0)
   * - R2
     - A resend of cell X on pipe 0 and a new cell Y on pipe 1 both pick plane
       3, and the pipe select loses one or mixes them under a fresh CRC. Both
       stampers picking plane 0 after reset does the same.
     - high
     - At most one open cell per plane, from its first word to its last,
       whichever pipe carries it.
     - ``contention``
   * - R3
     - A 4-word resend stored whole before its header reaches the MAC at
       cycle 14 with no margin, and a resend that takes only free slots waits
       as long as the ingress is saturated.
     - high
     - Resends go ahead of new cells on their pipe and hold ``inN_ready`` low
       for their words. The partition sends a resent cell from its first word, which
       gives the header at cycle 11.
     - ``latency``, ``saturate``, RTL assertions
   * - R4
     - With two cell slots freed only when a whole cell has left, a short cell
       drains before the refill loop brings the next cell, giving 962 to 982
       per mille against 990.
     - high
     - Eight words of transmit storage, space returned word by word as words
       enter the gearbox.
     - ``workload`` (``FIGURE tx_util_permille`` at least 990)
   * - R5
     - Eight planes can present 5.7 NACKs a cycle against one grant. A parser
       that waits for the grant stops ACKs and credits, overflows the elastic
       buffers, and at zero credit on every plane deadlocks.
     - high
     - A NACK queue of 4 per partition that drops and counts when full, NACK
       credits towards the top's queues, ACK and credit flits that never wait,
       and the replay timeout for dropped NACKs.
     - ``nack_storm``
   * - R6
     - Cell A in slot 5 is resent, the original's ACK frees the slot for cell
       B, and the resent copy's ACK then frees B, whose later NACK fails and
       B is lost.
     - high
     - A generation per slot in the header, echoed by ACK and NACK. An ACK
       frees only a valid slot of its generation, never during a resend read
       of the slot.
     - ``stale``, message model
   * - R7
     - A lane reset loses the flits in its buffer and the partner's words up to
       the next ALIGN. A lost ACK keeps its slot forever and a lost credit
       keeps the plane short forever, so after 256 leaks a pipe stops.
     - high
     - The replay timeout resends any cell unacknowledged past the register's
       bound, and credit flits carry a running count.
     - ``lane_reset``, message model
   * - R8
     - Every packet costs a read and a write of its sequence macro, so
       one-word packets enter at half a word a cycle per pipe, a quarter when
       all fall in one macro.
     - high
     - None within the two 256x32 macros. The limit is stated, and four-word
       packets still enter at one word a cycle.
     - ``start_rate``
   * - R9
     - 24,000 cells at 0.17 um2 fill 92 x 76 um at 58% before scan flip-flops,
       taps, the clock tree and repair, which add about 30%.
     - medium
     - Partitions of 92 x 95 um in a die of 840 x 420 um, resized from the
       first placement, which gave 92 x 75 um.
     - utilization of the first placed partition, floorplan check
   * - R10
     - The top carries 103 mW of macros at about 1.2 W/mm2 over the bank
       field, while a partition's own drop is small, so an even split of the
       IR limit risks the top.
     - medium
     - 0.6% inside a partition and 1.4% at the top, with wide M8 and M9 straps
       over the banks.
     - IR check of the first full pass at both levels
   * - R11
     - About 1,170 trunk wires take 64% of the M4 and M6 tracks of the strip
       before the flit returns.
     - low
     - None, since no failure was shown.
     - congestion map of the top's first global route

.. list-table:: Review of the fixed plan
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - After a core reset alone every destination starts again at sequence 0,
       and the far end, still holding the old sequences, discards the new
       packets as duplicates.
     - high
     - A session number in SESSION, kept on the cfg side through a core
       reset and carried in every header, sync frame and flit. Flits of other
       sessions are dropped, and a plane is healthy only once the far end has
       confirmed the session with a credit flit after a sync frame.
     - ``sessions``
   * - R13
     - A cell lost on the link never takes a far-end buffer, so its credit is
       never returned, and the plane runs out of credit after
       CREDIT_LIMIT losses.
     - high
     - Headers and sync frames carry the plane's sent count, and the far end
       adds the cells that it never received to its freed count.
     - ``lane_reset``
   * - R14
     - At +100 and -100 ppm one lane gains a word on the other every 5,000
       words, and without a bound the skew grows past the buffer.
     - high
     - The far end puts a PAD word next to ALIGN on the faster lane, ALIGN
       words are at most 4096 flits apart, and the lane capture drops PAD, so
       the drift stays within one word.
     - ``ppm``
   * - R15
     - A packet whose words arrive with long gaps is timed out while still
       arriving, and its resend reads replay rows that are not yet written.
     - high
     - A cell's timeout and its release start only after its last word is in
       the replay store.
     - ``stale``
   * - R16
     - A copy held in the transmit buffer of a stalled plane is sent after its
       slot has been reused 2^8 times, and its ACK frees another cell of the
       same generation.
     - high
     - A copy lifetime of 1024 cycles in the transmit buffer (an unstarted
       copy is dropped with its space returned, a started one ends with a
       complemented CRC), and a generation width derived from the lifetime
       and the minimum slot reuse time.
     - ``stale``, message model

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A timeout resends cell A, the original's ACK frees the slot for cell
       B, and the far end's ACK of the resent A as a duplicate frees B before
       B is delivered.
     - high
     - An ACK frees a slot only when its generation matches.
     - ``stale`` (``stale_ack_reallocated_slot``)
   * - M2
     - With too few generation bits, the ACK of a resent copy arrives after
       its slot has wrapped to the same generation and frees a later cell.
     - high
     - 8 generation bits with a copy lifetime of 1024 cycles, which holds
       while the far end returns every ACK within 3,050 cycles of the CRC
       beat.
     - ``stale`` (``stale_ack_wrapped_generation``)
   * - M3
     - A timeout marks a cell for resend, its ACK then frees the slot, and
       the resend starts for a slot that holds no cell.
     - high
     - An ACK that frees a slot cancels its pending resend.
     - ``stale`` (``ack_cancels_pending_resend``)
   * - M4
     - The timeout fires before the cell's last word is in the replay store,
       and the resend reads a row without it.
     - high
     - The timeout starts after the last word is written, and a timeout
       request passes the compare only for a complete slot.
     - ``stale`` (``timeout_during_cell_write``)
   * - M5
     - After a core reset the far end takes the new sequence 0 for a
       duplicate, and no cell of the new session is delivered.
     - high
     - The session in every header and sync frame.
     - ``sessions`` (``core_reset_new_session``)
   * - M6
     - A credit flit of the old session arrives after a core reset and gives
       the spray credit that the far end does not have.
     - high
     - The session in every flit, and flits of another session dropped.
     - ``sessions`` (``core_reset_stale_flits``)
   * - M7
     - One cell lost on each plane leaves every plane at zero credit for
       good.
     - high
     - The sent count in headers and sync frames, and the far end frees the
       cells that it shows as lost.
     - ``lane_reset`` (``lost_cell_credit_repair``)
   * - M8
     - An ACK is lost and the far end drops every resend as a duplicate
       without an answer, so the slot is never freed.
     - high
     - The far end acknowledges duplicates.
     - ``lane_reset`` (``lost_ack_duplicate_reack``)
   * - M9
     - The compare uses the slot state sampled at the grant, an ACK frees the
       slot in between, and the free slot is marked pending.
     - high
     - The compare reads the slot state of its own cycle.
     - ``stale`` (``ack_between_grant_and_compare``)
   * - M10
     - An ACK frees the slot in the compare cycle and the compare still marks
       it pending.
     - high
     - The release bypasses into the compare.
     - ``stale`` (``ack_in_compare_cycle``)
   * - M11
     - A released slot keeps its pending bit, so the next cell of the slot is
       allocated pending and its NACKs do nothing.
     - high
     - Freeing a slot clears its pending bit.
     - ``stale`` (``ack_clears_resend_pending``)
   * - M12
     - A matched resend waits for a plane, its ACK frees the slot, the slot
       is reallocated, and the resend sends the old header with the new
       cell's word.
     - high
     - A resend checks valid, pending and generation of its slot again when
       it starts.
     - ``stale`` (``queued_resend_after_reallocation``)
   * - M13
     - Two ACKs for one slot in one cycle put the slot on the free list
       twice.
     - high
     - A slot is released once whatever the number of ACKs.
     - ``stale`` (``double_ack_same_cycle``)
   * - M14
     - A resend is placed on a plane between the two words of a new cell on
       that plane.
     - high
     - A resend never starts on a plane with a cell open.
     - ``contention`` (``resend_into_open_cell``)
   * - M15
     - The stamper's descriptor write and a NACK's descriptor read meet on
       the single-port macro in one cycle.
     - high
     - The NACK read takes the port and the stamper is held for that cycle.
     - ``saturate`` (``nack_read_against_descriptor_write``)
   * - M16
     - A stamper word and a resend word meet on the pipe in one cycle.
     - high
     - The stamper is held in every cycle in which a resend uses the pipe's
       banks or bus.
     - ``saturate`` (``resend_slot_insertion``)

Each row is a counterexample that the document *Protocol models* reports with
its rule turned off, and each bench case named in parentheses replays it. Two
rules that the models pass without are kept as guards: no release before the
last word is in the replay store, and no release while a resend reads the
slot.
