Top clock tree and first routes
===============================

These runs took the top from its placed database of the trial netlist to a
detailed route, on the partition's routed hand-off views (92 x 81 um). Each
changed one thing that the run before had shown, and the figures are at SS in
the functional mode unless a row says otherwise. Slack after the tree and at
global route is by the flow's estimates with propagated clocks.

First tree
----------

The stock tree (24-sink clusters of 30 um, skew bound 50 ps) put the core
registers 520 to 687 ps after the pin, behind 14 to 20 buffer levels. Each
ingress entry's clock gate drove 534 registers spread over 190 x 160 um, and
the builder placed it 310 ps ahead of them, so its enable, which follows
``inN_valid`` and ``inN_first`` in the same cycle, missed the gate's setup::

    -247.8 slack  in0_valid -> u_ingress0.g_entry[0].u_entry_gate.u_cell (clock gating check)
    -136.2 hold   in0_data[408] -> u_ingress0.g_entry[0].data[408]$_DFF_P_/D

Hold repair inserted 10,017 buffers at the inputs and was stopped by hand.
Tree-only trials on the same placement (no repair) gave:

============================ ===================== ==========
Tree setting                 Core latency, ps      Setup, ps
============================ ===================== ==========
stock                        467 to 641            -246
64-sink clusters of 60 um    429 to 610            -248
as above, 50 ps slew aim     417 to 587            -232
as above, 60 ps slew aim     379 to 561            -134
buffers 150 um apart         no change             -246
clock gate copies allowed    no change             -248
============================ ===================== ==========

The 60 ps aim reaches the clock slew limit at the registers, so the flow
takes 64-sink clusters and a 50 ps aim. Copying each ingress gate over nine
clusters of its registers by script brought the gating miss to -38.5 ps; the
RTL then wrote the entries through a register enable instead (commit
b04bd62), which removed the check.

Ports at the partitions
-----------------------

With the gates gone the worst path was the transmit ready from the top port
into each partition (-35.4 ps). Two hold buffers on it came from the shift
mode, where the partitions' views keep their functional hold checks against a
0 ps tester minimum. The shift-mode inputs now have a 100 ps minimum, 1% of
the shift period (commit e0e0e03). The rest was wire: with the partitions at
y = 2 um no row lay under them, and the port buffers stood in the channels,
60 um from their pins. The partition row now stands at y = 4.32 um with eight
rows below it, and the transmit ready met after the tree (+6.5 ps).

First global route
------------------

Global routing of that tree missed setup by 452.6 ps (TNS -403 ns). The
trunk's broadcast word registers drove the far partitions through strings of
INVx2 cells that placement had sized for its own wire estimate::

    -551.2  u_pipe_bus.trunk_word[0]$_DFF_P_/QN -> u_port7/pipe_data[0]
    -665.6  u_port6/scan_out[4] -> scan_out[64]

Global routes of the same tree, without repair:

================================= ============ ============ ===============
Trial                             Placement    Global route Guide length
================================= ============ ============ ===============
kit layer values                  +3.0 ps      -665.6 ps    4.89 m
extraction rules                  -153.7 ps    -458.1 ps    4.89 m
extraction rules, no capacity     -153.7 ps    -144.3 ps    3.61 m
================================= ============ ============ ===============

The kit's layer values foresaw the long wires 150 ps faster than the
extraction rules, and the routes went 35% round crowding that an unbounded
router did not meet. The top now estimates wires from the extraction rules
from placement on. Placement at density 0.55 had packed the control into the
west leg; placed again with the rules (ideal clocks, global route without
repair):

========== =========== ============= ============= =============
Density    Placement   Global route  TNS, ns       Guide length
========== =========== ============= ============= =============
0.55       +34.6 ps    -726.3 ps     -164.4        4.69 m
0.30       +20.3 ps    -257.1 ps     -42.1         4.35 m
0.20       +17.5 ps    -245.8 ps     -13.5         4.61 m
========== =========== ============= ============= =============

The worst paths at 0.20 were still the trunk's broadcast to the end
partitions (-264 ps to ``u_port7``), whose register placement had put 230 um
from the west end. The flow now places at 0.25 and fences the trunk register
(``u_pipe_bus.trunk_*``, 1,180 cells) in the middle of the trunk, x 380 to 460
um. That run placed at -1.4 ps and met after the tree (+2.0 ps), but global
routing stopped::

    [WARNING GRT-1285] 1212 nets must cross the edge of the area from (413.2, 0.0) to (426.4, 84.4) um, but at these settings the router counts 837 tracks across it

Repair had put about 500 buffers of the trunk's nets into the channel under the
fence. The channels now have no rows above 20 um, which the core reset
synchronizer needs.

Global route met
----------------

With the channels cleared the top placed at -67.5 ps (the broadcast to both
end partitions), met after the tree (+1.6 ps, FF hold -1.5 ps) and met at
global route after repair: setup +3.5 ps at SS, hold +33.4 ps at SS and +6.6
ps at FF, 3,473 gcell edges over the adjusted capacity and none over the
tracks. The detailed router then left 215 violations, 66 of them shorts on M6
at the west-edge pins, where the M6 straps reach the die edge, and the rest
end-of-line and spacing rules on M5 and M6 beside them::

    Violations left: 77 Short on M6, 42 Lef58EolKeepOut on M6, 36 Lef58EolKeepOut on M5, 28 Metal Spacing on M6, 17 Lef58SpacingEndOfLine on M5, 13 Metal Spacing on M5, 1 Cut Spacing on V5, 1 Open.

The west-edge pins now stay on M4, whose 1,064 ingress pins take 0.37 to 0.63
of the edge, and the first M5 strap stands 2.7 um in from the edge. That run
(*top west pins*) routed with no violation and met at global route (+1.9 ps,
FF hold +10.5 ps).

Shift clock and the last routes
-------------------------------

The own flat timing check on that layout missed hold in the shift mode by
691.6 ps inside every partition and by 515.4 ps at the lane chains' scan
outputs, because the partitions took their lane muxes' shift clock straight
from the pin while their core side shifted on the top's core clock tree. The
RTL now feeds the partitions' ``scan_clk`` pins from the core clock mux
(commit 5507548). Its first route left six spacing and end-of-line
violations on M5 between the north-edge register pins and the M5 straps
beside them. Two layouts were then routed side by side from the same tree
settings:

================================== ============ ============ =============
Trial                              Global route FF hold      Route DRC
================================== ============ ============ =============
first M5 strap back at 0.3 um      +13.0 ps     +5.9 ps      9 markers
core 1.08 um in from the die edge  +14.4 ps     +10.9 ps     none
================================== ============ ============ =============

The flow takes the inset core, with the partition row at y = 5.4 um to keep
its eight rows of port buffers. Flat timing of that layout still missed hold
in the shift mode by 128.6 ps between a partition's lane and core sides: the
tree builder, which sees no insertion behind a partition's shift pin, had put
it about 200 ps after the core pin. After the tree each partition's shift pin
now takes the net of its core pin (run *top shared shift pins*). That layout
meets at global route (+7.3 ps at SS, FF hold +5.3 ps), routes with no
violation, and its flat shift timing at SS meets. What the own checks still
find on it stands in the README and in ``signoff/pending``.

Whole sign-off run and the routed repair
----------------------------------------

The top's whole sign-off run on that layout (sign-off configuration of commit
1b58ca9) passed LVS, the grid, placement, power, parasitics, corners,
equivalence, crossings and gate simulation, and missed on slack and slew::

    fail setup/func/SS: -0.010835 ns (at least 0), u_pipe_bus.trunk_word[13]$_DFF_P_/QN to u_port0/pipe_data[13]; 3 of 44194 endpoints miss
    fail hold/func/FF: -0.0121 ns (at least 0), u_pipe_bus.repeat_word_n[721]$_DFF_P_/QN to u_cell_alloc.g_ack_queue[5].u_queue.g_entry[0].value[15]$_DFF_P_/SI; 76 of 44178 endpoints miss
    fail slew/func/SS: 164 pins over; worst rebuffer639/A 0.7487 ns (at most 0.32)

The slew misses lie on long nets whose routes the global router had foreseen
shorter. Its ir check found every source point off its strap, because the
points came from the grid before the core was inset; they are generated again
from the inset core. The DRC deck ran on 706 of the die's 3,528 windows, found
no marker in the rules it judges and took most of the run's 2 h 20 min. The
run was stopped there, before its routing, clock and constraint checks had
finished.

A routed-repair stage (``flow/eco.tcl``) now repairs on the extracted routed
layout, routes the changes and extracts again. On a copy of the layout its
first round left no pin at or over a limit, setup +2.2 ps at SS and hold
+3.7 ps at FF by the flow's extraction, and no router violation; its second
round was undone for too little gain. The repaired layout has not been through
sign-off.

