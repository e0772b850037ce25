Gray crossings of every partition copy in place
===============================================

Run of ``make gray-crossings`` on the layout of commit 614356d, the routed
top on the partition's views with their wires. The figures will be
refreshed on the final layout.

The check had timed only the partition alone, on its own extraction, and
only its two pointer buses. It now also opens the flat top and times every
crossing of every copy: the write pointer into the core, the read pointer
into the lane and the overflow toggle of both lanes, at SS and FF. The flat
session reads the top's own SPEF (``build/rseq_top/final.spef``) on the
top's nets and the partition's hand-off SPEF
(``build/rseq_port/handoff/rseq_port.spef``) on each of the eight copies,
read in its place with ``read_spef -path``. The copies share one layout, so
they share that file. The partition's constraints carry each crossing's
500 ps bound over to every copy, on the top's clock of that copy's lane
(``rx0_clk`` in ``u_port3`` is ``p3_rx0_clk``).

A bit's delay runs from the launching register's clock pin to the D pin of
the first synchronizer stage, without clock latency, as the bound counts it.
The spread is the worst bit less the earliest. The overflow toggle is a
single bit, so its spread is 0 by definition. The table is written to
``build/checks/gray_crossings.csv``. From the report at SS::

    PASS  u_port7/u_eb0.read_gray -> u_eb0.u_read_gray_sync delay 212.0 ps, at most 500
    PASS  u_port7/u_eb0.read_gray -> u_eb0.u_read_gray_sync spread 28.3 ps, at most 60
    Gray crossings of the hierarchy at SS: 147 items passed

Results
-------

Every crossing passes at both corners. The worst is the read pointer of
lane 0 (``u_eb0.read_gray`` into ``u_eb0.u_read_gray_sync``) in every copy,
at 212.0 ps with a spread of 28.3 ps at SS and 100.2 ps with 13.2 ps at FF.
Each figure is the same in all eight copies, and the same as the partition
alone to 0.1 ps, because every one of these paths lies inside the partition
and its delay leaves out the clock trees.

=============================== ================= ================= ================= =================
Worst delay, worst spread       partition alone,  in place, SS      partition alone,  in place, FF
                                SS                                  FF
=============================== ================= ================= ================= =================
write pointer delay, spread     180.9, 12.2 ps    180.9, 12.2 ps    84.3, 5.5 ps      84.3, 5.5 ps
read pointer delay, spread      212.0, 28.3 ps    212.0, 28.3 ps    100.2, 13.2 ps    100.2, 13.2 ps
overflow toggle delay           174.6 ps          174.6 ps          81.2 ps           81.2 ps
=============================== ================= ================= ================= =================

The limits are 500 ps for the worst bit and 60 ps for the spread.

====================================== ====== ========== ========== ======== ========
Crossing                               Corner Worst ps   Earliest   Spread   Result
====================================== ====== ========== ========== ======== ========
``u_port0/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port0/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port0/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port0/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port0/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port0/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port1/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port1/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port1/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port1/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port1/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port1/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port2/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port2/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port2/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port2/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port2/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port2/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port3/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port3/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port3/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port3/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port3/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port3/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port4/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port4/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port4/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port4/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port4/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port4/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port5/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port5/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port5/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port5/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port5/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port5/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port6/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port6/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port6/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port6/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port6/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port6/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port7/u_eb0.write_gray``           SS     180.7      168.5      12.2     pass
``u_port7/u_eb0.read_gray``            SS     212.0      183.7      28.3     pass
``u_port7/u_eb0.overflow_toggle``      SS     164.5      164.5      0.0      pass
``u_port7/u_eb1.write_gray``           SS     180.9      172.3      8.6      pass
``u_port7/u_eb1.read_gray``            SS     183.7      177.5      6.1      pass
``u_port7/u_eb1.overflow_toggle``      SS     174.6      174.6      0.0      pass
``u_port0/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port0/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port0/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port0/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port0/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port0/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port1/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port1/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port1/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port1/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port1/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port1/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port2/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port2/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port2/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port2/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port2/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port2/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port3/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port3/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port3/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port3/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port3/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port3/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port4/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port4/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port4/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port4/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port4/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port4/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port5/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port5/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port5/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port5/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port5/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port5/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port6/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port6/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port6/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port6/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port6/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port6/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
``u_port7/u_eb0.write_gray``           FF     84.2       78.6       5.5      pass
``u_port7/u_eb0.read_gray``            FF     100.2      87.0       13.2     pass
``u_port7/u_eb0.overflow_toggle``      FF     76.4       76.4       0.0      pass
``u_port7/u_eb1.write_gray``           FF     84.3       79.9       4.4      pass
``u_port7/u_eb1.read_gray``            FF     85.7       82.8       2.9      pass
``u_port7/u_eb1.overflow_toggle``      FF     81.2       81.2       0.0      pass
====================================== ====== ========== ========== ======== ========

Not covered
-----------

The table leaves out the following, which other checks or nobody measure:

* the TT corner, which the check does not time,
* the shift mode, in which the lane clock muxes select ``scan_clk`` and
  the pointers are timed as ordinary synchronous paths,
* the skew between the launching and the capturing clock trees, which the
  bound ignores by intent,
* the elastic buffer entries read through the read mux, which their own
  500 ps bound covers, and the reset synchronizers,
* the register port's crossings at the top (request, acknowledge,
  SESSION, held address and data, read data),
* crosstalk on the pointer wires and the synchronizers' settling time, which
  no analysis of this flow gives.

The one-bit-per-step property of the pointers belongs to the RTL and is not
read from the layout. The partition-alone sessions still run first, and the
bad-input case ``gray_sync_moved`` of ``make checks-faults`` still fails as
it must (spread 74.5 ps against 60 ps).
