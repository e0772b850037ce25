Gray crossings of every partition copy in place
===============================================

Run of ``make gray-crossings`` in the release build of commit abd66e0
(the layout of commit 12f76e6, built from a clean checkout by ``make
signoff``; see record *Release 1.0*). Every row of the table below was
printed again from that build's CSV by ``scripts/gray_table.py`` and is the
same as in the earlier build of commit 1e69fbe on the same layout. The first run of the in-place check,
on the layout of commit 614356d, read a worst delay of 212.0 ps with a
spread of 28.3 ps at SS; those figures are replaced below.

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

    PASS  u_port7/u_eb1.write_gray -> u_eb1.u_write_gray_sync spread 27.9 ps, at most 60
    PASS  u_port7/u_eb1.read_gray -> u_eb1.u_read_gray_sync delay 230.6 ps, at most 500
    Gray crossings of the hierarchy at SS: 147 items passed

Results
-------

Every crossing passes at both corners. The worst delay is the read pointer
of lane 1 (``u_eb1.read_gray`` into ``u_eb1.u_read_gray_sync``) in every
copy, 230.6 ps at SS and 102.5 ps at FF. The worst spread is the write
pointer of lane 1, 27.9 ps at SS and 12.7 ps at FF. Each figure is the same
in all eight copies, and the same as the partition alone, because every one
of these paths lies inside the partition and its delay leaves out the clock
trees.

=============================== ================= ================= ================= =================
Worst delay, worst spread       partition alone,  in place, SS      partition alone,  in place, FF
                                SS                                  FF
=============================== ================= ================= ================= =================
write pointer delay, spread     179.4, 27.9 ps    179.4, 27.9 ps    82.9, 12.7 ps     82.9, 12.7 ps
read pointer delay, spread      230.6, 18.8 ps    230.6, 18.8 ps    102.5, 4.4 ps     102.5, 4.4 ps
overflow toggle delay           165.1 ps          165.1 ps          76.8 ps           76.8 ps
=============================== ================= ================= ================= =================

The limits are 500 ps for the worst bit and 60 ps for the spread. The table
below is printed by ``scripts/gray_table.py`` from the check's
``build/checks/gray_crossings.csv``; each row names the launching pointer,
whose first synchronizer stage the CSV names (``u_write_gray_sync``,
``u_read_gray_sync`` or ``u_overflow_sync`` of the same buffer).
The printer was run once on a table with other columns and once on a copy
whose rows say FAIL, and stopped with an error on both.

======================================== ====== ===== ========= ========= ========= =======
Crossing                                 Corner Bits  Worst ps  Earliest  Spread    Result
======================================== ====== ===== ========= ========= ========= =======
``u_port0/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port0/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port0/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port0/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port0/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port0/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port1/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port1/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port1/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port1/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port1/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port1/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port2/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port2/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port2/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port2/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port2/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port2/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port3/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port3/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port3/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port3/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port3/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port3/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port4/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port4/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port4/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port4/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port4/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port4/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port5/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port5/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port5/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port5/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port5/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port5/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port6/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port6/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port6/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port6/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port6/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port6/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port7/u_eb0.write_gray``             SS     5     179.4     169.7     9.7       pass
``u_port7/u_eb0.read_gray``              SS     5     224.2     205.4     18.8      pass
``u_port7/u_eb0.overflow_toggle``        SS     1     165.1     165.1     0.0       pass
``u_port7/u_eb1.write_gray``             SS     5     175.3     147.4     27.9      pass
``u_port7/u_eb1.read_gray``              SS     5     230.6     221.0     9.6       pass
``u_port7/u_eb1.overflow_toggle``        SS     1     165.0     165.0     0.0       pass
``u_port0/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port0/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port0/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port0/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port0/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port0/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port1/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port1/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port1/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port1/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port1/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port1/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port2/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port2/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port2/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port2/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port2/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port2/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port3/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port3/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port3/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port3/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port3/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port3/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port4/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port4/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port4/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port4/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port4/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port4/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port5/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port5/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port5/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port5/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port5/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port5/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port6/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port6/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port6/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port6/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port6/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port6/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port7/u_eb0.write_gray``             FF     5     82.9      79.5      3.4       pass
``u_port7/u_eb0.read_gray``              FF     5     100.0     96.2      3.8       pass
``u_port7/u_eb0.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
``u_port7/u_eb1.write_gray``             FF     5     81.4      68.7      12.7      pass
``u_port7/u_eb1.read_gray``              FF     5     102.5     98.0      4.4       pass
``u_port7/u_eb1.overflow_toggle``        FF     1     76.8      76.8      0.0       pass
======================================== ====== ===== ========= ========= ========= =======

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
it must (spread 64.6 ps against 60 ps in the release build).
