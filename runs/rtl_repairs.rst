RTL repairs of the ACK, resend, lane reset and reset paths
==========================================================

Six defects were found in the RTL of commit 27e8412 by reading it against the
interface and the specification. Each repair came with a case in the
testbench that fails on the RTL before it and passes after it. The lines
below come from the testbench run by ``scripts/run_bench.sh`` (verilator) and
by the simulator of ``tools/``, which agree unless noted. The workload run is
unchanged.

ACK drops at a full queue
-------------------------

``flit_queue`` refused a push while full even in a cycle in which its head
was popped, but ``cell_alloc`` counted a drop only when the queue was not
popped, so such an ACK was lost without a count in ACK_STALE. The queue now
reports its own drops (a push while full), and ``cell_alloc`` counts them. The
NACK queues of ``nack_arb`` use the same output in their assertion. Taking the
push in a pop cycle was not done, because it would put the ACK pick into the
entry clock-gate enables.

Case ``full_ack_queues`` of the ``stale`` run sends 20 to 60 ACKs for empty
slots back to back on each of the eight planes::

    before: ACK_STALE rose by 269 ... expected a change of 311 (257 in the simulator)
    after:  ACK_STALE rose by 311

ACK release rate
----------------

Each pipe's slot table had one read port for a NACK lookup, the generation
read of a reserved slot and the ACK check, and the generation read went first
while the allocation queue ran low. A pipe that allocates r cells a cycle
therefore released at most 1 - r ACKs a cycle. The slot table now reads the
reserved slot's generation on a second 256-way read, so the shared port
serves only a lookup ahead of an ACK. A block synthesis of ``cell_alloc`` grew
from 3,437 to 3,731 um2.

Case ``ack_burst_while_allocating`` (``stale`` run) sends 120 held ACKs back
to back on one plane while the pipe allocates one-word cells in every cycle.
Case ``one_word_alternate_alone`` (``start_rate`` run) runs pipe 0 alone.

============================== ========== =========
Case                           before     after
============================== ========== =========
ACK_STALE during the burst     +40        +0
pipe 0 alone, starts a cycle   0.520      0.666
============================== ========== =========

The burst case answers the new cells 400 ns late. With the normal round
trip the ACKs of one pipe exceed one a cycle, and 25 were dropped with the
repaired RTL too, which the interface now states as the limit.

Stale ALIGN after a lane reset
------------------------------

A lane reset cleared the write side of its own lane and both read sides, but
the other lane kept the words that it took during the reset. The deskew held
that lane's stale ALIGN without limit, because its wait counted only words of
the empty lane, and paired it with the first fresh ALIGN, so every later flit
joined the halves of two flits. The two lane resets of a plane now drive both
lane reset synchronizers, and one read reset clears both read sides and the
deskew.

Case ``stale_partner_after_lane_reset`` of the ``lane_reset`` run resets
either lane of plane 3 for 30 and for 135 lane cycles, with an ALIGN pair and
the ACK of cell A sent during the reset and the NACK of a lost cell B after
the next pair::

    before: plane 3: cell B not resent 300 cycles after a 30-cycle reset of lane 0 ...
            plane 3: REALIGNS rose by 1 after a reset of lane 0
            plane 3: EB_OVERFLOW went from 00000000 to 001a0000 during a 30-cycle reset of lane 0
            plane 3: cell A sent 2 times after a reset of lane 1, with no NACK and before its timeout
    after:  lane 0 of plane 3 reset for 30 lane cycles: B sent 2 times by 44 cycles after the release, A 1 times

A timeout's mark lost to a resend
---------------------------------

A NACK compared in the cycle in which the sweep marked its cell found the
slot sent and started a resend, and that start set the pending slot back to
sent, so TIMEOUT_RESENDS counted a resend that never came. The compare now
sees this cycle's mark of its slot and finds the resend pending.

Case ``nack_in_timeout_mark_cycle`` of the ``stale`` run sends 17 NACKs of
one unanswered cell, a quarter cycle apart around the timeout's mark::

    before: NACK flit 24.2 cycles before the timeout resend: 2 resends counted, cell sent 1 times (3 of 17 trials)
    after:  NACK_RESENDS +0, TIMEOUT_RESENDS +1, sent 1 times (17 of 17 balance)

Order of pending resends
------------------------

The slot table offered the lowest pending slot of a pipe, so cells in high
slots waited without limit while lower slots kept timing out. Each pipe now
keeps the slot of the last waiting cell that it started and offers the next
pending slot after it in cyclic order. Resends that a NACK starts leave the
order alone.

Case ``pending_resend_order`` of the ``latency`` run leaves 200 cells of one
to four words unanswered on each pipe with REPLAY_TIMEOUT at 1::

    before: after 3000 cycles: pipe 0 resent each cell 0 to 3 times, 34 not at all; pipe 1 0 to 3, 24
    after:  after 3000 cycles: pipe 0 resent each cell 2 to 3 times, 0 not at all; pipe 1 2 to 3, 0

Transfers during a reset
------------------------

``inN_ready`` and a partition's ``tx_valid`` cleared only when the registered
reset tree reached their logic, so both stayed high for three core edges
after ``core_rst_n`` fell. ``reg_ack`` did the same for one cfg edge under
``cfg_rst_n``. Each is now gated by its reset synchronizer's output, which
asserts at once. The testbench checks both ports from the first edge of the
reset and treats a handshake during it as an error.

Case ``reset_traffic_case`` of the ``resets`` run drops ``core_rst_n`` six
times at random phases in saturated traffic::

    before: 29 ingress words and 129 MAC beats transferred at core edges while core_rst_n was low, the last at edge 3 after it fell
    after:  no ingress word or MAC beat transferred during six core resets

Runs
----

All twelve runs of the sign-off list pass on the merged RTL, in 45.7 s on
verilator, and each branch passed them in the simulator as well. The workload figures are unchanged
(``tx_util_permille`` 1000, ``eb_errors`` 0). The one-word start rate of a
pipe alone rose from 0.520 to 0.666.

Not done: the mutants of the new logic were not listed one by one, and no
equivalence proof covers any of the changes, since each changes behaviour.

Layout
------

The repaired RTL was laid out at both levels by ``make top-final`` from
commit b5e3540 (eight threads), after three changes to the flow that the
runs on the way called for:

* The partition's flow times ``scan_en`` and ``scan_mode`` as switching in
  its shift mode, as the top's does. Under case analysis the timer gave the
  scan enable tree no slew, and the first layout of the repaired partition
  failed the command's electrical check on an INVx1 of that tree::

      fail slew/func/SS: 12 pins over; worst rebuffer239/A 0.3293 ns (at most 0.32)

* Nine more core reset synchronizers, one beside each plane's transmit port
  and one beside the ingress ports, gate ``pP_tx_valid`` and ``inN_ready``.
  Gated by the single synchronizer in the south channel, those outputs were
  the routed top's worst paths at +7.0 ps (``p7_tx_valid``) and +7.3 ps
  (``in0_ready``) in the flow's routed repair.
* The hold delay cells stay in the partition's repair (record *Partition
  hold delay cells*).

=================================== ============= ==============
Layout of commit b5e3540            partition     top
=================================== ============= ==============
flow, after the tree, SS setup      n/m           -52.2 ps
flow, global route, SS setup        +39.6 ps      +6.8 ps
flow, routed repair, SS setup       (none)        +34.7 ps
flow, last stage, FF hold           +8.6 ps       +11.2 ps
sign-off slack, setup / hold        +51.4 / +6.6  +25.1 / +9.8
routed utilization                  57.1%         34.9%
=================================== ============= ==============

The top's slack check, run alone, read +25.1 ps of setup at SS
(``u_cell_alloc.cycle`` into ``u_nack_arb.arb_slot``) and +9.8 ps of hold at
FF (a scan input of the pipe bus trunk). The partition's whole run passed 27
checks and failed only the record check, whose figures are those of release 1.0 (power 3.097 mW against
4.732 mW, setup +51.4 ps against +26.5 ps, cell area 4,010 against
4,117 um2, and the new start-rate figure).

Sign-off
--------

Run *repairs sign-off*: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` on a clean checkout of commit 0bda442 (the layout inputs of
commit b5e3540), with the build of that layout in place, on 2026-12-26. The
stages of both levels were up to date, so nothing was laid out again.

* Partition whole run: SIGNOFF PASS, 27 checks, 972 s; the figures went to
  ``runs/signoff.csv`` (power 3.097 mW, setup +51.4 ps, hold +6.6 ps, cell
  area 4,010 um2, 14,564 cells from synthesis, and the new figure
  ``bench_start_rate_one_word_alternate_alone_permille`` 666)::

      SIGNOFF PASS rseq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

* Top whole run: lock, size, structure, design, equiv, bench, coverage,
  rtl, gatesim, mutants, DRC (4,536 s), LVS, placement, power,
  electrical, parasitics, slack, corners and grid passed within 7,382 s.
  The command then ran the timing audit of the shift mode at SS alone, on
  one thread, from 18:29 to 20:22, and that of the function mode after it.
  No other step ran beside an audit. As read in the command's own source,
  it starts a tool run on a database beside others only while its
  estimate of their memory fits the machine, and it scales that estimate
  by the size of the database: the top's ``final.odb`` is 1.27 GB, and
  4.18 million of its 4.31 million instances are filler cells one or two
  sites wide. The run was ended by its process ids after
  14,738 s (4 h 6 min), 10 min into the function-mode audit, since IR,
  routing, macros, crossings, clocks, sdc, constrained, exceptions, levels,
  goals and record were still to come and could not end within the working
  session. The top's figures in ``runs/signoff.csv`` stay those of release
  1.0.
* Own checks, run beside the top's whole run: flat timing, Gray crossings,
  model accuracy, SLVT share, floorplan targets, scan shift at both levels,
  the reset runs of RTL and netlists, the elastic-buffer measurement, the
  top's power report, the power target (70.539 mW against 72.1 mW: top
  45.765 mW, 8 x 3.0967 mW) and every bad input pass; the clock targets fail
  on the insertion across the hierarchy at SS::

      latest 607.1 at u_port0/u_tx_buffer.fields[504]$_DFF_P_/CLK
      FAIL  core_clk insertion 607.1 from its pin, at most 595

  Among their figures: flat setup +18.3 ps at SS and hold +6.6 ps at FF,
  Gray crossings at most 185.1 ps with a spread of at most 7.3 ps at SS,
  SLVT 21.32% at the top, 0.24% in the partition and 8.74% over both,
  partition utilization 57.1%, 10 and 99 scan chains shifted, and no
  elastic-buffer error in eight runs.

Release run of the partition
----------------------------

Run *repairs release*: ``signoff run signoff/rseq_port.toml -j 4 --release
--out build/signoff/rseq_port_release`` on a clean checkout of commit
574c505, on the build of the layout of commit b5e3540 (the commits after
0bda442 change documents and records only), on 2026-12-26. It ended in
1,824 s::

    SIGNOFF PASS rseq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The report says verdict PASS and release true, and lists no check as not
run. Its record check passed 21 of 21 items: no figure left out of the
record or missing from the run, and each of the 19 figures equal to the one
that the whole run of *repairs sign-off* wrote (setup 0.05142 ns, hold
0.006598 ns, 14,564 cells from synthesis, 4,010 um2 of cells, 3.0967 mW).
The release bars passed with the rest: DRC on 36 of the die's 90 windows,
mutants, gatesim and the goal on the die area (7,452 um2, at most 7,452).

The top's checks in groups
--------------------------

Two runs with ``--only`` on a clean checkout of commit 574c505, on the
build of the layout of commit b5e3540, side by side from 21:19 to about
02:05 UTC on 2026-12-26 and 27, each with its own ``--out``. Neither is a
sign-off; they give verdicts to the checks that the whole run of *repairs
sign-off* had not reached. IR, routing, macros and crossings had passed
when run alone on the same build before.

* ``signoff run signoff/rseq_top.toml -j 4 --only sdc,constrained,exceptions
  --out build/signoff/top_s12_sdc``: sdc 40 of 40, constrained 19 of 19 and
  exceptions 3 of 3 passed, after 17,178 s; 89,889 timed endpoints, 21
  exceptions on 338 endpoints, maximum delay 0.5 ns::

      SIGNOFF PARTIAL rseq_top (not signed off): 3 passed; not run: lock, design, bench, ...

* ``signoff run signoff/rseq_top.toml -j 4 --only clocks,bench,goals,levels
  --out build/signoff/top_s12_clocks``: bench 33 of 33, clocks 13 of 13
  (after 17,206 s) and levels passed. Clock slew 38.4 ps at TT at 16,660
  register clock pins against 60 ps (worst at
  ``u_pipe_bus.trunk_word[1041]``), core port skew 29.3 ps at SS, 25.2 ps at
  TT and 22.4 ps at FF against 45.7 ps, scan clock port skew 34.4 ps at SS
  against 500 ps. The goals check passed its bench items (transmit use
  1000 per mille, no elastic-buffer error) and failed as unmeasured on
  die area and power, which this group does not measure; power passed its
  goal (185.1 mW against 213.5 mW) in an earlier run of the power check,
  and no run on this layout has judged the die-area item::

      SIGNOFF FAIL rseq_top (not signed off): 3 passed; failed: goals; not run: lock, design, ...

Each run's timing sessions were sampled once a minute for their peak
resident memory: at most 12.7 GB for a timing session at one corner and
mode, 5.1 GB for an audit, 2.6 GB for the extraction, and 3.6 GB for the
command's own process. The function-mode audit at SS took 1 h 41 min
(22:22 to 00:04) and the shift-mode audit about 2 h (00:04 to about 02:05),
each on one thread, as in the whole run. A probe outside the project timed
the search that the audit makes for each port on the same database: about
1 to 1.8 s from each input port and about 12 ms to each output port, and
10% less on a copy of the database without its filler cells, so the fill
is not what makes the audits long.
