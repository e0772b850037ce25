First top placements on the partition views
===========================================

The top was placed on the partition's placed views (abstract LEF and SS
Liberty from the 92 x 75 um run), with the RTL of ``rtl/top`` as it stood in
the working tree at each run; that RTL was still changing and not yet
committed.

Floorplan
---------

The partitions stand at y = 2 to 77 um, 12 um apart, from x = 10 um, so the
trunk strip is y = 77 to 127 um and the lower west leg y = 127 to 210 um. The
sequence table pair stands at x = 60 um and the descriptor pair at x = 200 um,
both centred in the lower leg, each MY and R0 with their pin edges facing a
16 um channel. The sixteen replay banks form, per pipe, two rows of two
mirrored pairs (channel 24 um, pairs 6 um apart, rows at y = 216 and 308 um),
pipe 0 in x = 11.5 to 198.5 um and pipe 1 in x = 221.5 to 408.5 um. Pins under
each partition follow the partition's own pin positions, and ``core_clk`` and
``core_rst_n`` enter in the channel between ``u_port3`` and ``u_port4``. The
north-east quarter holds no row, cell, pin or grid shape.

Timing
------

The first run (19,771 top registers) read WNS -159.7 ps and TNS -7,932 ps
over all groups, but every failing path was a crossing that the top's
constraints did not yet bound::

    -159.7   2 u_reg_block.rdata_core[5]$_DFFE_PP_/QN -> u_reg_block.reg_rdata[5]$_DFFE_PP_/D
     -73.8   2 u_reg_block.held_wdata[2]$_DFFE_PP_/QN -> u_reg_block.access_wdata[2]$_DFFE_PP_/D
     -20.0   1 port_reset_n[7]$_DFF_P_/QN -> u_port7/core_rst_n

Within ``core_clk`` it met by 0.8 ps, on a 26-cell path from
``u_nack_arb.compare_pipe`` to ``u_cell_alloc.ack_stale[1]``. The placement
summary now gives slack within each clock beside the overall figure, so the
two are never confused.

With the second RTL (16,346 registers) ``core_clk`` missed by 6.4 ps (TNS
-10.8 ps) on ``u_nack_arb.arb_valid -> u_cell_alloc.free_valid[1]`` and
``u_spray.freed[16] -> u_spray.credit_ok[1]``, both 19 cells; see
`synthesis_margin.rst <synthesis_margin.rst>`_. With the third RTL (16,506
registers) it missed by 47.5 ps (TNS -168.9 ps) on
``u_cell_alloc.check_slot -> u_cell_alloc.free_valid``, 17 cells through a
256-way read of the slot table. These are RTL paths, not layout ones.

========================= ========== ========== ==========
Figure                    first RTL  second RTL third RTL
========================= ========== ========== ==========
Top registers             19,771     16,346     16,506
Cells after placement     112,334    91,931     90,892
Cell area (um2)           16,169     13,910     13,975
core_clk WNS (ps)         +0.8       -6.4       -47.5
core_clk TNS (ps)         0          -10.8      -168.9
SLVT share                10.2%      20.4%      21.0%
========================= ========== ========== ==========

Failed or open
--------------

The twelve top core chains hold about 1,360 flops each, over about 1,000,
and the floorplan check fails on them; the fix is more top chains in the
top's scan ports, which the next runs have
(`top_chains_and_reset.rst <top_chains_and_reset.rst>`_). The landing checks
of the top fail on 16 unconstrained endpoints, the partitions' ``rx0_rst_n``
and ``rx1_rst_n`` pins, which the top's constraints do not bound yet. Routing,
the clock tree and IR drop were not run.
