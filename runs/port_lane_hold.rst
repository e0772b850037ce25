Partition lane hold, port buffers and core reset
================================================

The partition's first sign-off run (`port_first_route.rst
<port_first_route.rst>`_) failed on hold at the lane inputs, on ports without
a buffer and on the recovery of the core reset into the lane reset
synchronizers::

    fail recovery/func/SS: -0.052564 ns (at least 0), core_rst_n to u_rx0_lane_reset.stage1$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
    fail hold/func/SS: -0.21321 ns (at least 0), rx1_data[21] to u_lane_rx1.capture_data[21]$_DFF_P_/D; 595 of 14303 endpoints miss
    fail hold/func/FF: -0.12603 ns (at least 0), rx1_data[21] to u_lane_rx1.capture_data[21]$_DFF_P_/D; 664 of 14303 endpoints miss
    fail port_buffers: 611 ports meet logic with no buffer or pad between

This run rebuilt the partition from its floorplan to the GDS and ran one
whole sign-off on the result.

Lane inputs
-----------

The lane inputs are timed against the lane clock pin with a minimum delay of
0, so a capture flop needs as much data delay as its clock latency. The tree
builder balanced each lane tree against the core tree (about 215 ps), because
the entries of each elastic buffer sit behind 16 clock gates, and the capture
flops came out at 240 ps. A tree built for the lane alone still gave the
ungated flops about 150 ps.

The clock tree stage now moves the 65 capture flops of each lane
(``u_lane_rxL.capture_*``) onto a branch of their own, driven from the lane
clock mux through a chain of BUFx16f placed at their centre, and removes the
tree buffers that the move leaves without loads. The rest of the lane tree
stays as built. A first rebuild with a single buffer put the capture flops 80
ps before the lane's mean arrival at SS and failed the port skew check, whose
limit is 5% of the lane period::

    fail port_skew/func/SS/rx0_clk: 0.080447 ns (at most 0.063994), u_lane_rx0.capture_valid$_DFF_P_/CLK at 0.1133, mean 0.1938; 65 of 68 port registers over

With three buffers the routed tree gives, without derates:

=========== ================= =================== ===========================
Clock       Capture flops     Other registers     Capture to mean at SS
=========== ================= =================== ===========================
rx0_clk     143.8 ps          up to 251.6 ps      170.1 against 209.7 ps
rx1_clk     136.1 ps          up to 219.8 ps      162.4 against 182.9 ps
=========== ================= =================== ===========================

The hold cells that the lane inputs still need must stand between the pins
and the capture flops, and no repair buffer joins a fence. Each input band
is now sized for 35% of its members' area instead of 60%, so the rx0 band
reaches y = 14.9 um (was 9.2), the rx1 band y = 11.6 um (was 7.3) and the
pipe input band is 5.4 um tall (was 3.2). Hold repair after the tree found
room for every hold cell: 3,453 there and 380 more at global routing, against
1,241 in the first run, which stopped for lack of room. Of the 3,834 after
routing, 1,072 stand in the lane bands, and 1,515 drive the scan inputs of the
transmit buffer and gearbox, where the chain hops of the shift mode need them.

Port buffers
------------

The clock tree stage buffers every input and output port with BUFx4 before
the tree is built (737 inputs, 205 outputs). The placement and the CI stages
are unchanged by this. buffer_ports leaves out the ports under case analysis,
so ``scan_mode`` and ``scan_en`` each get a buffer by insert_buffer.

Core reset
----------

The 500 ps bound from ``core_rst_n`` to the lane reset synchronizers ignores
the capture clock's latency, but the input delay of 300 ps counts from the
reference register's latency (about 215 ps after the tree), so the bound was
spent before the reset entered the partition. The top drives ``core_rst_n``
from its last reset register beside the partition's north edge, so the
partition now takes 150 ps as that port's outside budget, in the SDC and in
``signoff/rseq_port.toml``. The top must deliver the reset within those 150
ps, and its constraints do not hold it to that yet.

The first rebuild then missed removal in shift by 33 ps on the same
synchronizers, where the reset counts from the scan clock's mean arrival and
the synchronizers are clocked later. These flops are in no chain and
``scan_mode`` holds their outputs inactive, so the shift SDC now drops the
hold and removal checks of ``core_rst_n`` to them, as it does for the lane
resets. The recovery check stays. A first try that also bounded the path
with a 500 ps set_max_delay failed setup by 3.8 ns, because the shift input
delay of 4,000 ps counts into that bound.

Results
-------

Sign-off figures are by extraction, one corner a session.

============================== ============== ==============
Figure                         First route    This run
============================== ============== ==============
Lane input hold, SS (ps)       -213.2         +87.8
Lane input hold, FF (ps)       -126.0         +18.8
Hold, func SS (ps)             -213.2         +18.5
Hold, func FF (ps)             -126.0         +6.2
Hold, shift SS and FF (ps)     met            +18.5, +6.2
Setup, func SS (ps)            -52.6          +56.1
Setup, func FF (ps)            met            +188.7
Recovery, core_rst_n, SS (ps)  -52.6          +69.8
Ports without a buffer         611            0
Hold cells at the tree         1,241          3,453
Cell area, last legalization   3,722 um2      4,005 um2
Utilization, last legalization 57.5%          61.8%
Detailed route violations      0              0
============================== ============== ==============

The worst func SS setup path now runs from an entry of the lane 0 elastic
buffer to a core register (``u_eb1.read_binary_next[2]``) under the 500 ps
bound of the entries. No violation was
left for an ECO, so the flow has no ECO stage.

Sign-off verdict
----------------

The whole run read ``final.def``, ``final.gds`` and the synthesized netlist
of flow commit 44bb8c7. Slack, electrical, clocks, the constraint checks,
DRC, LVS, IR, power, equivalence, crossings, bench and mutants passed::

    PASS  electrical   13 of 13 items passed, 77 s
    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 465 s
    FAIL  coverage     3 of 4 items passed, 485 s
            fail pending/*: nothing fails under the pending row rseq_*:coverage: remove the row
    FAIL  gatesim      24 of 25 items passed, 618 s
            fail pending/*: nothing fails under the pending row rseq_*:gatesim: remove the row
    SIGNOFF FAIL rseq_port (not signed off): 23 passed; failed: coverage, gatesim; open: rtl, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Coverage and gatesim failed only on their shared pending rows, which now name
the top alone. The rtl check stays open on its pending row, and record stays
open until a whole run with ``--record``. The early run on ``4_place.def``
passed lock, placement, sdc, constrained and exceptions. The run with the
pending rows narrowed was not repeated.

Open
----

The port skew rule ties the capture flops to the lane's mean arrival, so the
capture branch can save only about 70 ps of the 240 ps. The lane trees keep
84 to 108 ps of skew between the capture flops and the entries, against the
specification's 80 ps for the lane clocks. The port buffers and the hold cells
take the routed partition to 61.8%, over its target of 58%. Both need a lane
tree that is built short as a whole, with the entry clock gates on the same
short trunk, which the tree builder did not give in the tries of this run
(a separate call per lane tree left the gated branches unbalanced).
