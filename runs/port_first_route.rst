Partition clock tree and first route
====================================

The partition was taken from its placement (flow commit bddab38) through the
clock tree, global and detailed routing, fill and the GDS merge, and then
through one whole sign-off run. The clock tree and every repair after it time
both modes (``func`` and ``shift``) at SS and FF, four scenes in one session.

Clock tree
----------

The tree builder reported these trees, without derates:

=========== ====== ======= ================= ========
Clock       Sinks  Buffers Latency (ps)      Skew (ps)
=========== ====== ======= ================= ========
core_clk    6,461  604     207.0 to 220.2    13.2
rx0_clk     392    82      218.9 to 232.2    13.3
rx1_clk     280    28      199.3 to 213.2    13.8
=========== ====== ======= ================= ========

With derates the timer puts the registers of each clock about 54 ps apart
(CTS-0928), inside the 80 ps limit, and every latency is inside its budget
(250 ps for the core clock, 350 ps for the lane clocks). The lane trees are
as deep as the core tree. In shift, ``scan_clk`` reaches the core pin and both
lane muxes, so the tree builder balances the three trees against each other.
A run that built the trees in ``func`` alone gave the same lane latency and a
worse shift mode, with hold at -249 ps and a hold TNS of -136 ns at SS, so the
stage builds them with both modes in view.

Routing
-------

Global routing with adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4 to M6
ended without overflow. Repair on the global routes left the incremental
route with an overflow of 19, which its own passes removed. The detailed
router reached 0 violations in its fifth iteration, with 118,212 um of wire
(M2 18,408, M3 39,972, M4 25,135, M5 27,246, M6 7,449) and 183,392 vias.

=================== ============ ============ ============ ============
Stage, scene        func SS      func FF      shift SS     shift FF
=================== ============ ============ ============ ============
Tree, WNS (ps)      -73.3        +38.6        +438.7       +467.4
Tree, hold (ps)     -218.0       -128.8       -110.8       -72.4
Global route, WNS   -72.8        +40.5        +443.3       +469.9
Global route, hold  -222.2       -130.9       -117.2       -74.4
=================== ============ ============ ============ ============

Sign-off
--------

The sign-off run read ``final.def``, ``final.gds`` and the synthesized netlist::

    fail recovery/func/SS: -0.052564 ns (at least 0), core_rst_n to u_rx0_lane_reset.stage1$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
    fail hold/func/SS: -0.21321 ns (at least 0), rx1_data[21] to u_lane_rx1.capture_data[21]$_DFF_P_/D; 595 of 14303 endpoints miss
    fail hold/func/FF: -0.12603 ns (at least 0), rx1_data[21] to u_lane_rx1.capture_data[21]$_DFF_P_/D; 664 of 14303 endpoints miss
    fail port_buffers: 611 ports meet logic with no buffer or pad between

Placement, grid, routing, antenna, parasitics, corners, clocks, power, IR,
DRC (36 of the 80 windows, no marker outside the stock rules), LVS, the
constraint checks, crossings, structure and equivalence passed on this
layout. The verdict was SIGNOFF FAIL, with slack and electrical open as above,
and rtl, coverage, mutants and gatesim open on RTL and bench faults of the
resets run that the layout does not touch.

Diagnosis
---------

The lane inputs are timed against the lane clock pin with a minimum delay of
0, so every capture flop needs a data path as long as its clock latency
(about 230 ps at SS). Hold repair put in 1,000 to 1,500 buffers and then found
no room (RSZ-9913): the lane fences are bands of 7 to 9 um at the south edge,
sized for their own cells at 60%, and the buffers must stand next to the
capture flops. The pipe inputs miss by about 54 ps before repair for the same
reason, but they have room and were repaired.

The recovery miss is in the constraints. The core reset's input delay of 300
ps counts from the reference pin that the built tree gives (about 215 ps), and
the 500 ps bound to the lane reset synchronizers ignores only the capture
clock's latency, so the bound is spent before the first wire. The placed
layout met it only because its clocks were ideal.

Next
----

The capture flops can take a short branch straight from each lane clock mux,
which cuts the hold that the lane inputs need, and the lane fences need room
for the rest of the hold cells. Ports need buffers for ``port_buffers``. The
reset bound needs a change of the constraints. None of these was tried in
this run, and no ECO was run, so ``flow/eco.tcl`` does not exist yet.
