Protocol models
===============

Roraima-SEQ delivers every cell once and in order although planes lose
flits, stall and go down. The stamper gives each cell its destination's next
sequence, keeps a copy in the replay store and sprays it on a plane. An ACK
frees the cell's slot. A NACK or the replay timeout sends the copy again on
the next healthy plane, and the far end discards duplicates by their
sequence. Every slot carries a generation number that the header carries and
that ACK and NACK echo.

Two Murphi models check this protocol before the stamper, ``cell_alloc`` and
``nack_arb`` are written. ``model/messages.m`` holds the messages between the
block and the far end. ``model/resend_pipeline.m`` holds the top's resend
pipeline cycle by cycle with its tables. Both are checked at the smallest size
at which requests collide: two planes, two cell slots and one destination.

Running the models
------------------

The models need rumur (Debian package ``rumur``, version 2025.02.02) and a C
compiler. They are not run in CI.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -C model`` (target ``model``, the default)
     - generates C with rumur, compiles it with ``cc -O2 -mcx16``, runs both
       models and fails on any error or after five minutes
   * - ``make -C model rules``
     - runs each model once for every protocol rule with that rule turned
       off, and fails unless each needed rule gives a counterexample

Each rule is a boolean constant at the top of its model, and
``model/check_rule.sh`` writes the changed copy. Generated C, binaries, logs
and error traces go to ``build/model/``. The verifiers run on 4 threads
(``THREADS``).

Message model
-------------

The message model contains the stamper, one transmit path and one receive
path per plane, the top's ACK, NACK and credit handling, the replay timeout,
the resend, a core reset with a new session, and the far end.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - planes, cell slots, destinations
     - 2, 2, 1
   * - words per cell
     - 2 (first word and last word are separate steps)
   * - cells per session, sessions
     - 3, 2 (one core reset)
   * - generation values
     - 2 (one bit)
   * - copy lifetime
     - a copy, and every ACK or NACK made from it, dies at the second
       reallocation of its slot
   * - far-end buffers per plane
     - 1
   * - sent and freed counts
     - modulo 3
   * - far-end reorder window
     - 2 sequences

A cell is allocated on its first word, when the spray picks a healthy plane
and spends its credit. Its copy enters that plane on the last word. A plane is
healthy when it has credit, holds no other frame and has no cell open. Each
plane holds one frame, which stands for a copy in the transmit buffer or on
the link, and one flit on its receive lanes. Nothing forces a frame to move,
so a plane can stall for any time. Any frame or flit can be lost, which
covers lane resets, realignment, a full NACK FIFO, a plane that goes down and
a copy whose lifetime ends. A sync frame with the plane's sent count can be
sent whenever the plane is idle and has credit outstanding.

The far end adopts a newer session from the first header or sync frame that
carries it and drops frames of older sessions. It frees a buffer for the
cell received and for every cell that the sent count shows as lost, and it
returns credit flits with its running freed count. A cell inside its window
is accepted and ACKed, a duplicate is ACKed again, and a cell beyond the
window is NACKed. The ACK or NACK goes back on either plane.

The model checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - unexpected messages
     - At the top, an ACK or NACK that matches a cell still being written is
       an error, and so is a credit count for cells never sent. At the far
       end, a frame of a cell never stamped and a sent count beyond the
       credit are errors. A stale ACK or NACK, for a free slot or another
       generation, is expected and ignored.
   * - ownership
     - An ACK frees a slot only when it holds a complete cell that the far
       end has accepted (``slot freed before its cell was delivered``). A
       slot cannot be freed twice, because the release needs a held slot.
   * - data
     - A resend reads a complete row of the cell that the descriptor names
       (``resend carries another cell's data``). The far end never accepts a
       cell whose words belong to another cell or session
       (``far end accepted a mixed or wrong cell``).
   * - order
     - The far end delivers sequences in order, each once, and never ahead
       of the stamper. The spray never overdraws far-end credit.
   * - deadlock
     - Liveness ``every cell delivered``: from every reachable state, a state
       can be reached in which every cell of the current session is
       delivered and every slot is free (that is, once losses stop).

It leaves out the second pipe, the NACK FIFO and NACK credits of the
partition (a NACK that they would drop is a lost flit), credit limits above
one cell, cells of other lengths and the timing of the timeout.

Resend pipeline model
---------------------

The pipeline model advances every stage of the top once per rule, which is
one core cycle. It holds one pipe with two slots, two planes, two-word cells
and two generation values, with these tables and stages:

.. list-table::
   :header-rows: 1

   * - item
     - in the model
   * - flop tables
     - valid, complete (last word in the replay store), generation,
       resend-pending and last plane per slot
   * - free list
     - FIFO of free slots, released slots usable from the next cycle
   * - descriptor macro
     - single port, read in cycle 3 with its data in cycle 4, written by the
       stamper on a first word
   * - replay rows
     - two words per slot, written by the stamper, read by the resend
   * - NACK queue
     - one entry per plane
   * - timeout request
     - one register, filled by the sweep
   * - grant (cycle 2)
     - one request a cycle, fixed priority: plane 0, plane 1, timeout
   * - descriptor read (cycle 3) and compare (cycle 4)
     - one register each, never stalled
   * - resend queue
     - one entry (slot, generation, descriptor data)
   * - resend read (cycle 5 on)
     - one word a cycle on consecutive cycles
   * - stamper
     - one word a cycle, gaps allowed

The environment gives at most one event a cycle: an ACK, two ACKs for the
same slot, a NACK on one plane, or a timeout sweep hit. An ACK or NACK names
the current or the previous generation of a slot, and only after a complete
copy of that generation has gone out on a plane. Plane health is a free
choice at each resend start (next plane, same plane or wait). The model puts
the replay read and the bus word of a resend in the same cycle. The RTL
shifts the bus word by the macro's one-cycle read latency, so the stamper
must be held in every cycle in which the resend uses the banks or the bus.

The checks are the same four as in the message model, seen from the pipe.
Every word on a plane must belong to the cell open on that plane, its data
must belong to the cell that its header names, and its header must carry a
live generation. An ACK may free a slot only after a copy of its current cell
has gone out, each slot enters the free list once, and a slot is never
allocated while it is valid or pending. The invariant ``pending only on a
valid slot`` must hold, and liveness requires that from every state all
slots can become free with no resend pending or in flight.

It leaves out the second pipe (the open-cell lock across pipes is covered by
the bench), credit and space counting, the NACK FIFO and credits of the
partition, the sequence table and cells longer than two words.

Results
-------

Measured with rumur 2025.02.02 on 4 threads, on a machine shared with other
jobs. Over several runs the message model took 136 to 158 s and the pipeline
model 46 to 56 s. The table gives the last run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 10,708,767
     - 72,496,739
     - 153 s
     - no error
   * - ``resend_pipeline.m``
     - 132,967
     - 5,434,547
     - 50 s
     - no error

Most of the pipeline model's time goes to proving liveness. Both models were
cut down to reach these times:

* The first message model, with two frames per link, separate transmit
  buffers and NACK queues and a plane-down rule, passed 130 million states in
  ten minutes without finishing. It now holds one frame and one flit per
  plane, and a plane that goes down is modelled as one that loses every frame
  and flit. A far end that refuses a cell inside its window was also removed,
  because the timeout already gives every resend that such a NACK would.
* The first pipeline model, with four generation values, separate cell tags
  and a free choice of grant order and of every input in each cycle, passed
  22 million states in 400 seconds without finishing. It now uses the
  generation as the cell's data tag, one event per cycle and a fixed grant
  order. It no longer checks an ACK and a NACK that arrive in the same cycle,
  or another grant order. Data of the other slot cannot be confused in it,
  which is safe because the replay read address is the slot itself.

Each rule below was found by a counterexample with the rule turned off.
``make -C model rules`` reproduces every one of them in about nine minutes, and
each becomes a directed bench test of the same name. The runs without
``SESSION_IN_HEADER``, ``SENT_COUNT`` and ``ACK_DUPLICATES`` end in a
liveness failure, so they explore the whole state space (``ACK_DUPLICATES``
takes about four minutes). The others fail within a second.

.. list-table::
   :header-rows: 1

   * - rule turned off
     - counterexample
     - bench test
   * - ``GEN_CHECK``
     - A timeout resends cell A on plane 1, and the far end ACKs the resent
       A as a duplicate. One ACK of A frees the slot, which is given to cell
       B. The other ACK of A then matches B while B is still being written,
       and would free it.
     - ``stale_ack_reallocated_slot``
   * - ``LIFE`` 3 instead of 2
     - With one generation bit, an ACK of a resent copy arrives after its
       slot was reallocated twice. The generation matches again, this time
       for the third cell of the slot while it is still being written.
     - ``stale_ack_wrapped_generation``
   * - ``ACK_CANCELS_PENDING``
     - A timeout marks a cell for resend, then its ACK frees the slot. The
       resend starts for a slot that holds no cell.
     - ``ack_cancels_pending_resend``
   * - ``TIMEOUT_AFTER_LAST_WORD``
     - The timeout fires while the cell's last word is not yet in the
       replay store, and the resend reads a row without it.
     - ``timeout_during_cell_write``
   * - ``SESSION_IN_HEADER``
     - After a core reset the far end cannot tell the new session. It takes
       the new sequence 0 for a duplicate, its flits keep the old session
       and are dropped, and no cell of the new session is delivered.
     - ``core_reset_new_session``
   * - ``SESSION_IN_FLITS``
     - A credit flit of the old session arrives after a core reset. Its
       count covers cells that the new session never sent, and it gives the
       spray credit that the far end does not have.
     - ``core_reset_stale_flits``
   * - ``SENT_COUNT``
     - One cell lost on each plane leaves each plane at zero credit for
       ever, and no cell can be sent.
     - ``lost_cell_credit_repair``
   * - ``ACK_DUPLICATES``
     - An ACK is lost. The far end discards every resend as a duplicate
       without an answer, so the slot is never freed.
     - ``lost_ack_duplicate_reack``
   * - ``COMPARE_CURRENT``
     - The compare uses valid and generation sampled at the grant. An ACK
       frees the slot in cycle 3, and the compare marks the free slot
       pending, which the next cell of the slot inherits.
     - ``ack_between_grant_and_compare``
   * - ``RELEASE_BYPASS``
     - An ACK frees the slot in the compare cycle, and the compare still
       marks it pending.
     - ``ack_in_compare_cycle``
   * - ``CANCEL_ON_RELEASE``
     - A released slot keeps its pending bit, and the next cell of the slot
       is allocated pending. Its NACKs and timeouts then do nothing.
     - ``ack_clears_resend_pending``
   * - ``START_CHECK``
     - A matched resend waits for a plane, its ACK frees the slot and the
       slot is reallocated. The resend starts with the old header and reads
       the new cell's word.
     - ``queued_resend_after_reallocation``
   * - ``SINGLE_RELEASE``
     - Two ACKs for one slot in one cycle put the slot on the free list
       twice.
     - ``double_ack_same_cycle``
   * - ``OPEN_LOCK``
     - A resend is placed on a plane between the two words of a new cell on
       that plane.
     - ``resend_into_open_cell``
   * - ``COMPLETE_CHECK``
     - A timeout request for a cell whose last word is not written passes
       the compare, and the resend reads the missing word.
     - ``timeout_during_cell_write``
   * - ``DESC_PORT_PRIORITY``
     - The stamper writes a new descriptor in the cycle of a NACK's
       descriptor read, and the single-port macro takes both.
     - ``nack_read_against_descriptor_write``
   * - ``STAMPER_HOLD``
     - A stamper word and a resend word meet on the pipe in one cycle.
     - ``resend_slot_insertion``

Two conditions are kept although the models pass without them. The release
waits until the cell's last word is in the replay store, although the message
model shows that no ACK that matches a cell still being written ever arrives
while the generation is wide enough. The release also waits while a resend
reads the slot (``RELEASE_NOT_DURING_READ``), although the stamper is held
while the resend uses the pipe and a queued resend re-checks its slot at the
start, so the row cannot be rewritten during the read. Both are cheap and
guard against a later change.

Decisions
---------

Generation width
~~~~~~~~~~~~~~~~

A slot is freed only by an ACK of a copy that was sent, so two allocations of
one slot are at least one round trip apart. Let :math:`R_{min}` be the least
time from a slot's allocation to the ACK that frees it. Without wire delay
and with a far end that answers at once, the cell needs 4 cycles on the pipe
bus, 2 in the transmit buffer and 6 beats at the MAC, and its ACK needs about
5 cycles through the lanes, the parser and the repeater. That gives
:math:`R_{min} \ge 16` core cycles.

After cell A is freed at :math:`T`, the slot is given to generations
:math:`g+1, g+2, \ldots`, and it reaches A's generation again no earlier than
:math:`T + (2^{W}-1) R_{min}`. The last copy of A enters a transmit buffer
within :math:`P = 5` cycles of :math:`T`, because the release waits for a
resend read and cancels a queued one. That copy's CRC beat leaves within
``COPY_LIFETIME`` = 1024 cycles, or the copy is dropped or poisoned. Its ACK
reaches ``cell_alloc`` within :math:`R_{max}` of the CRC beat. The generation
is wide enough when

.. math::

   (2^{W}-1) R_{min} > P + \mathrm{COPY\_LIFETIME} + R_{max}

.. list-table::
   :header-rows: 1

   * - ``GEN_W``
     - left side with :math:`R_{min} = 16`
     - largest :math:`R_{max}`
   * - 6
     - 1,008
     - none, fails
   * - 7
     - 2,032
     - 1,002 cycles (0.92 us)
   * - 8
     - 4,080
     - 3,050 cycles (2.79 us)

Eight bits suffice for ``COPY_LIFETIME`` = 1024 when the far end returns the
ACK of every cell within 3,050 core cycles of its CRC beat. That bound is a
requirement on the far end. Wire delay adds to :math:`R_{min}` as well as to
:math:`R_{max}`, so a longer link only widens the margin. A stale NACK that matches needs no such bound, because it can only
resend the current cell with its own data.

The message model uses one generation bit and counts a copy's life in
reallocations of its slot. It passes when copies die at the second
reallocation and fails at the third. This is the same condition counted in
reallocations: a copy must be dead before its slot has been reallocated
:math:`2^{W}` times.

ACK release
~~~~~~~~~~~

An ACK frees its slot only when the slot is valid, its last word is in the
replay store, the generation matches and no resend is reading the slot.
Otherwise it frees nothing and counts in ``ACK_STALE``. A duplicate ACK and an
ACK of an older generation are stale in this sense. Several ACKs for one slot
in one cycle free it once, and the free list must take every slot released in
a cycle. Freeing a slot clears its resend-pending bit. An ACK that frees the
slot in the compare cycle makes the compare fail (bypass from the release into
the compare), and the compare reads valid, complete, generation and pending
from the flop tables in cycle 4, not as they were at the grant.

NACK and timeout
~~~~~~~~~~~~~~~~

A NACK or timeout request matches when its slot is valid and complete and the
generation matches. A match for a cell that is not pending sets pending and
queues the resend with the descriptor data read in cycle 3. A match for a cell
that is already pending changes nothing, and a request that does not match
counts in ``NACK_MISMATCH``. A match that cannot start at once sets the
cell's resend pending. The pending bits of the slot table are the queue, and
each pipe starts its pending cells in cyclic slot order from the slot after
the last one that it started from them. The pipeline model keeps a one-entry
resend queue instead and leaves a match that finds it full unmarked, so it
does not check that order. The
timeout of a cell starts when its last word is in the replay store and
restarts at each resend. A late ACK after a timeout frees the slot and
cancels the resend if it has not started. Before a queued resend reads the
replay store it checks that its slot is still valid and pending with the same
generation, and otherwise drops the entry.

The far end must ACK a duplicate of a cell that it has accepted, or a lost
ACK is never repaired.

Resend pipeline stalls
~~~~~~~~~~~~~~~~~~~~~~

The descriptor macro has one port. A NACK's read in cycle 3 takes it, and the
stamper holds a first word for that cycle, which keeps the 14-cycle bound of
the architecture (section NACK to resend) free of contention from the
stamper. The stamper is also held in every cycle in which a resend uses the
pipe's replay banks or bus. A resend never starts on a plane with a cell open,
whichever pipe opened it. The last plane of each cell is kept in a flop table
beside the generation rather than rewritten in the descriptor, because the
descriptor port is taken by NACK reads in every cycle of a NACK burst.

Session and sent count
~~~~~~~~~~~~~~~~~~~~~~

Because a core reset alone restarts the sequences and the generations, every
header, sync frame and flit carries the session. The partition drops flits of
another session, and the far end adopts a newer session from its first header
or sync frame and drops frames of older ones. Every header and sync frame
also carries the plane's sent count, and the far end frees a buffer for every
cell that the count shows as lost. A copy that its lifetime drops before it
is sent counts as sent, so its credit comes back with the next header or sync
frame.
