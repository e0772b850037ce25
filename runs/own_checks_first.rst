Own checks on the routed partition and the placed top
=====================================================

The project's own checks measure the targets that sign-off does not judge:
flat timing across the hierarchy, the Gray pointer crossings, clock skew and
insertion, the SLVT share, the partition's utilization and the channels of
the partition row. Each writes a report under ``build/checks/`` and exits
non-zero when an item fails or cannot be measured. They were run on the routed
partition (``build/rseq_port/final.odb``, 92 x 81 um) and on the placed top
(``build/rseq_top/4_place.odb``), because the top is not routed yet::

    make -f Makefile -f scripts/checks.mk flat-timing gray-crossings clock-targets \
      slvt-share floorplan-targets TOP_STAGE=4_place

With ``TOP_STAGE=4_place`` the top's wires are estimated from the placement,
and flat timing takes ideal clocks, since the top has no clock tree. Without
it the top-level items fail on the missing ``final.odb``, ``final.v`` and
``final.spef``.

Results
-------

=============================== ================= ================= =========== ======
Item                            SS                FF                Limit       Result
=============================== ================= ================= =========== ======
Gray delay, worst bus           232.7 ps          104.2 ps          500 ps      pass
Gray spread, worst bus          46.0 ps           17.2 ps           60 ps       pass
Partition core skew             19.0 ps           11.9 ps           80 ps       pass
Partition core insertion        220.6 ps          124.5 ps          none        note
rx0_clk skew / insertion        77.0 / 241.3 ps   35.5 / 130.4 ps   80 / 350 ps pass
rx1_clk skew / insertion        45.2 / 210.7 ps   19.5 / 114.9 ps   80 / 350 ps pass
Core skew across the hierarchy  29.6 ns           43.6 ns           100 ps      fail
Core insertion, top pin         31.1 ns           53.3 ns           595 ps      fail
Flat setup WNS, func            -22.1 ps          +231.4 ps         0           fail
Flat hold WNS, func             -3.2 ps           -4.1 ps           0           fail
Flat setup / hold WNS, shift    +411.3 / -2.8 ps  +455.7 / -4.1 ps  0           fail
=============================== ================= ================= =========== ======

=============================== ===================================== =========== ======
Item                            Figure                                Limit       Result
=============================== ===================================== =========== ======
SLVT, partition                 22 of 20,121 logic cells, 0.11%       28%         pass
SLVT, placed top                14,069 of 81,159, 17.34%              28%         pass
SLVT, whole design              14,245 of 242,127, 5.88%              28%         pass
Partition utilization           57.2% (4,052 of 7,080 um2)            58 +- 3%    pass
Channels                        six of 11.97 um, u_port3 to u_port4   12 um       fail
                                12.11 um
=============================== ===================================== =========== ======

The worst bus is ``u_eb0.read_gray`` into ``u_eb0.u_read_gray_sync`` at both
corners. Its bit 3 takes 232.7 ps against 186.7 ps for bit 0, although every
stage stands within 4 um of its launching register, so the spread comes from
the logic on the path and not from the wires.

The hierarchy's clock figures are those of the placed top, whose
``core_clk`` has no tree yet, so they say nothing about the design. The flat
setup miss at SS is a scan feedthrough in the functional mode::

    FAIL  func_SS setup WNS -22.1 TNS -27.3
          worst: u_port6/u_tx_buffer.words[6][81]$_DFF_P_/QN -> scan_out[64]

The hold misses of 3 to 4 ps are at the ingress inputs of the top
(``in0_data[138]`` to ``u_ingress0.g_entry[1].data[138]``), timed with ideal
clocks. No path across a partition boundary misses hold: the worst has 102.3
ps at SS and 45.0 ps at FF.

The channel between ``u_port3`` and ``u_port4``, where ``core_clk`` enters,
is 0.14 um wider than the others and 0.11 um over the limit.

Partition crossings in the flat session
---------------------------------------

The first flat run gave a setup WNS of -465.7 ps at SS, on
``u_port0/u_eb1.entries[10][62]`` into ``u_port0/u_eb1.read_binary_next[0]``.
The top's constraints time a partition through its timing model, so they do
not bound the crossings inside it. The flat session now carries every
exception of the partition's constraints to each copy, with the lane clocks
renamed for the copy's plane, and leaves those that start at a partition port
to the top's own constraints::

    constraints/rseq_port.func.sdc: 16 exceptions on each of 8 copies, 6 from partition ports left to the top

================================ ========== ==========
Flat timing at SS, func          Before     After
================================ ========== ==========
Setup WNS                        -465.7 ps  -22.1 ps
Setup TNS                        -264,962   -27.3
================================ ========== ==========

Bad inputs
----------

``make checks-faults TOP_STAGE=4_place`` edits copies under
``build/checks/faults/`` with the scripts in ``tests/cases/faults/`` and passes only
if each check fails at the expected item. All six did::

    FAIL  u_eb0.write_gray -> u_eb0.u_write_gray_sync spread 72.8 ps, at most 60
    FAIL  rx0_clk skew 203.4, at most 80
    FAIL  rseq_port: 7564 SLVT of 20121 logic cells, 37.59%, at most 28%
    FAIL  u_port6 to u_port7: 19.97, at most 12, both at y 2.00 and 2.00
    FAIL  input build/checks/faults/spef_missing/rseq_port.spef exists
    FAIL  parasitics on every loaded net (159344 drivers without or with part, 2100 tie cells and unloaded drivers left out)

The cases are, in order: bit 2 of ``u_eb0``'s write pointer synchronizer
moved to the far corner of the partition and routed again (128.7 um from its
launching register), six BUFx2 in front of the clock pin of
``u_eb0.write_gray[0]``, every RVT and LVT buffer and inverter swapped for its
SLVT twin, ``u_port7`` moved 8 um east in a DEF copy, a partition SPEF path
that does not exist, and a partition SPEF whose name map matches nothing in
the netlist. The last one reads without an error, so only the annotation
count catches it. The case with the delayed clock leaf also fails the lane
insertion (368.1 ps against 350 ps).

Not checked
-----------

The routed top, its tree and its extracted parasitics do not exist yet, so
the flat timing, the skew and insertion across the hierarchy and the top's
SLVT share and channels have been measured only on the placed top. The
partition's own insertion of ``core_clk`` has no limit of its own and is
shown against nothing.
