Synthesis margin for placement
==============================

With the second top RTL, synthesis reported the core clock met by its own
estimate, and the placed top missed it by 6.4 ps::

    core_clk wns_ps -6.4 tns_ps -10.8
      -6.4  19 u_nack_arb.arb_valid$_SDFF_PP0_/QN -> u_cell_alloc.free_valid[1]$_DFF_P_/D
      -4.4  19 u_spray.freed[16]$_DFFE_PP_/QN -> u_spray.credit_ok[1]$_DFF_P_/D

The second path is a 16-bit difference built as a ripple of 13 full adders,
which synthesis chose because its estimate showed time to spare. Synthesis
keeps no margin of its own for what placement, repair and the derates lose,
so the synthesis script now sets the late cell and net derates to 1.10, 5%
above the layout's 1.05, after reading the constraints. The flow's own
constraints are unchanged.

=========================== ========= =========
Figure                      before    after
=========================== ========= =========
Partition cells (synthesis) 13,824    13,864
Partition core_clk WNS (ps) +44.3     +55.3
Top cells (synthesis)       65,929    66,301
Top core_clk WNS (ps)       -6.4      +5.3
Top core_clk TNS (ps)       -10.8     0
Top SLVT share              20.4%     17.7%
=========================== ========= =========

Both runs used the same top RTL; a later RTL change moved the top's worst
path elsewhere (see `top_first_placement.rst <top_first_placement.rst>`_).
