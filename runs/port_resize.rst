Partition resize from its first placement
=========================================

The partition was first placed in the architecture's 92 x 95 um outline, on
the RTL of commits 086f4c0 and b484fff. Synthesis gave 13,824 cells, 7,117 of
them registers, and 2,878 um2, about half the planned 24,000 cells: the
register policy keeps every register the RTL reads, and the elastic buffers
keep only the 19 and 15 flit bits per entry that the flit parser reads.

The scan swap turned 7,109 flops into SDFH flops (7,031 SDFHx1_R, 77
SDFHx1_L, one SDFHx3_L); the eight flops of the reset synchronizers stay out
of the chains. After placement, stitching and repair::

    core_area_um2 8316.6
    cell_area_um2 3512.4
    utilization_pct 42.23

The routed partition must be at 58%. The clock tree, hold repair at the fast
corner and routing repair were taken as 8% of the placed cell area (about 360
clock buffers for 7,100 flops, about 2,000 hold buffers at the rate seen on
ASAP7, 2% for routing repair). So the core needs 3,512 x 1.08 / 0.58 =
6,540 um2. The width stays at 92 um, which gives the 681 north pins and the
268 south pins room on M3 and M5 and keeps the partition row at 8 x 92 + 7 x 12
= 820 um of the 840 um die, so the core height is 6,540 / 89.8 = 72.8 um and
the die 92 x 75 um.

========================== ============ ============
Figure                     92 x 95 um   92 x 75 um
========================== ============ ============
Core area (um2)            8,317        6,522
Cell area (um2)            3,512        3,502
Placed utilization         42.2%        53.7%
Routed estimate (+8%)      45.6%        58.0%
core_clk WNS (ps)          +55.0        +44.3
Worst hold, ideal (ps)     -5.4         -5.5
SLVT share                 0.34%        0.18%
========================== ============ ============

The lane fences sit at the south edge under their pins (rx0: 446 cells,
130 um2, up to y = 9.2 um; rx1: 334 cells, 97 um2, up to y = 7.3 um). The six
core chains hold 1,073 or 1,074 flops, the rx0 chains 195 and the rx1 chains
139, since the partition's scan ports give six core chains for 6,441 core
flops.

A later run added a fence for the pipe input registers (the 582 ``word_*``
registers, 170 um2) in a band at the north edge, y = 70.5 to 73.7 um, where
placement had spread them over y = 26 to 73 um. The transmit buffer and
gearbox then sit in the middle (mean y 46 and 39 um) without a fence. The
partition's slack went from +55.3 to +52.8 ps, and its utilization from 53.7%
to 53.8%.

Not checked here: the 8% growth itself, which the first routed run must
confirm, and the utilization after the clock tree.

92 x 81 um
----------

The routed run *port lane hold* put the partition at 61.8% against the 58%
target: the port and hold buffers and the tree took the routed cell area 14%
over the placed one, not the 8% assumed above. The partition is now 92 x 81
um (core 7,080 um2). It places at 49.9% (+42.8 ps, ideal clocks), meets at
global route (+53.6 ps at SS, hold +6.3 ps at FF) and routes at 57.2% by the
own floorplan check, with cells and taps of 4,052 um2. Its whole sign-off
run passes every check but the rtl check, which the sign-off command cannot
read for this RTL (a ``tool:`` row in ``signoff/pending``): setup +66.7 ps
and hold +5.5 ps at the worst corner, 0 router violations, DRC and LVS clean.

======================== ============= =============
Figure                   92 x 75 um    92 x 81 um
======================== ============= =============
Placed utilization       54.0%         49.9%
Routed utilization       61.8%         57.2%
Setup at sign-off        +56.1 ps      +66.7 ps
Hold at sign-off         +6.2 ps       +5.5 ps
======================== ============= =============
