Top fences for the control and the register block
==================================================

The architecture puts the control (ingress stages, stampers, ``seq_table``,
``cell_alloc``, ``desc_store``, ``spray``, ``nack_arb``) in the lower west leg
and ``u_reg_block`` at the north edge of the west leg. Without fences,
timing-driven placement keeps the control in the lower leg and the top of the
trunk strip (mean y of the registers: ``u_ingress0`` 221 um, ``u_cell_alloc``
142 um, ``u_spray`` 113 um, against a leg from 127 to 210 um), and puts the
whole register block at x = 280 um, y = 170 to 200 um, beside the control.

Fences hold registers only, since only registers keep their module's name in
the netlist. Four placements were run on the top RTL of commit 9134c5f
(16,500 registers):

================== ========= ========== ============== ==============
Figure             no fence  register   register block register port
                             block      and control    (cfg_clk only)
================== ========= ========== ============== ==============
core_clk WNS (ps)  -17.6     -244.3     -163.4         -28.0
core_clk TNS (ps)  -17.6     -10,231    -9,042         -145.1
Cell area (um2)    13,040    13,647     13,417         13,248
================== ========= ========== ============== ==============

With the whole register block at the north edge its static settings
(``credit_limit``, ``plane_enable``) and its event counters lie 200 um or
more from ``u_spray``, ``u_nack_arb`` and the partitions, and the scan
feedthroughs between the west-edge scan pins and the far partitions lose
another 150 ps on the crowded routes (``u_port6/scan_out[0] -> scan_out[60]``
at -244 ps). The control fence does not win that back. An earlier trial on an
older RTL, copied under ``build/``, gave -130.8, -107.0 and -105.2 ps
(without the scan feedthrough) for the first three columns, so the figures
move with the RTL by tens of picoseconds.

The flow therefore fences only the register port's own registers, the 93
``u_reg_block`` registers on ``cfg_clk`` (held address and write data, read
data, acknowledge, SESSION and the cfg reset synchronizer), at the north edge
of the west leg beside the register port pins, and leaves the core side of the
register block and the control to timing-driven placement. Its cost here is
11 ps of WNS and 127 ps of TNS, within the spread between placements. The
register port's crossing into the core then spans the 200 um to the core
side, inside its 500 ps bound.

To place the whole register block at the north edge later, the RTL would
need a registered copy of each static setting beside its users and a
register stage on the counter events; both are RTL changes.

Not run: the clock tree, routing and the congestion map.
