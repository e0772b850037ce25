Top chains, lane resets and the core reset fence
================================================

These runs placed the top with eighteen core scan chains in place of twelve,
on the RTL of commit b1bcea9 and the partition's views of the 92 x 75 um run.
Slack is at SS with ideal clocks and placement-estimated wires.

Chains and lane resets
----------------------

With eighteen chains the top's 16,510 core flops stand at 917 or 918 a chain
and the cfg chain at 91, so the floorplan check passes on chain length. The
landing checks still failed on 16 unconstrained endpoints, the partitions'
``rx0_rst_n`` and ``rx1_rst_n`` pins::

    FAIL timing setup: Warning: There are 16 unconstrained endpoints.
        u_port0/rx0_rst_n
        ...

The partition's views check those pins against ``core_clk`` and the lane
clock (setup arcs from its reset synchronizers), and an unclocked top reset
gives those checks nothing to time. Each lane reset now launches on its own
lane clock with no outside delay, and the existing 500 ps bound from the
reset ports still holds it. The landing checks then passed.

Core reset and scan feedthroughs
--------------------------------

The next placement (same RTL, the lane reset constraint added) missed
``core_clk`` on two paths that are not logic::

    -79.5  20 core_rst_n -> u_core_reset.stage2$_DFF_PN0_/RESETN
    -50.8  16 u_port7/scan_out[2] -> scan_out[72]

The core reset enters between ``u_port3`` and ``u_port4`` on the south edge,
but its synchronizer was placed by its fanout, far up in the west leg, so the
raw reset crossed the trunk through 20 buffers. The synchronizer is now
fenced in the channel above the pin (x 414 to 426 um, y 0 to 20 um). The
functional-mode scan ports carried a 100 ps outside budget, which the tester
does not use in that mode (it holds ``scan_in`` and ignores ``scan_out``),
and the feedthrough from ``u_port7`` to the west edge is about 750 um long.
They now carry 20 ps; shift mode still times every chain at ``scan_clk``.

=================================== ========== ========== ==========
Figure                              12 chains  18 chains  fence and
                                    (earlier)             scan budget
=================================== ========== ========== ==========
``core_clk`` WNS (ps)               -28.0      -50.8      +15.8
``core_clk`` TNS (ps)               -145.1     -270.8     0
worst over all groups (ps)          -28.0      -79.5      +15.8
cells after placement               n/a        79,358     81,142
SLVT share                          24.5%      15.7%      20.9%
landing checks                      fail       fail       pass
=================================== ========== ========== ==========

The worst paths left are RTL ones, 20 to 26 cells each::

    +15.8  20 u_spray.credit_ok[5] -> u_ingress0.ready_q
    +20.7  25 u_nack_arb.g_queue[4].u_queue.g_entry[0].value[16] -> u_nack_arb.read_gen[3]

Fixed RTL and the wider lane bands
----------------------------------

The top was placed again on the RTL after the bench fixes (sync frames, the
sync count, the resend scan after the sweep, the reset-safe assertions) and
on the partition's placed views with its wider lane bands, at commit
114a72f. ``core_clk`` misses by 10.5 ps (TNS -46.1 ps, 1.1% of the period)
on paths from the NACK arbiter into the slot lookup::

    -10.5  17 u_nack_arb.arb_pipe -> u_cell_alloc.lookup_state_q[0]
     -9.8  21 u_nack_arb.g_queue[5].u_queue.read_index -> u_nack_arb.arb_slot[6]

That is within the 5% that placement allows before the clock tree, and the
cells are 81,306 with 21.7% SLVT. The landing checks pass.

Not run: the clock tree, routing, IR drop and the sign-off timing. The
synthesis result moves with the constraints, so later runs on other RTL can
land some tens of picoseconds either side of these figures.
