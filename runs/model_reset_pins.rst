Partition models at the reset pins
==================================

``make model-accuracy`` on the release build (commit 7fa774f, the layout of
commit 12f76e6) read the 16 lane reset pins of the partition copies 146.9 to
177.6 ps optimistic at SS on the partition's Liberty models. Every other pin
class was within 6.5 ps.

Cause
-----

The lane resets are bounded only by ``set_max_delay 500
-ignore_clock_latency``. The path through ``u_port5/rx0_rst_n`` was read in
the top's session on the models and in the flat session. On the model the
pin carries a setup time of -105.1 ps::

     0.64   39.90 ^ u_port5/rx0_rst_n (rseq_port)
   500.00  500.00   max_delay
   105.08  605.08   library setup time
           565.18   slack (MET)

Flat, the same path goes on to the lane reset synchronizer::

     0.13  141.67 ^ u_port5/u_rx0_lane_reset.stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
   500.00  500.00   max_delay
    29.26  529.26   library recovery time
           387.60   slack (MET)

In the partition's view session at SS, ``rx0_rst_n`` reaches
``u_rx0_lane_reset.stage1`` at 89.24 ps, the recovery time is -29.26 ps and
the early clock arrival at that flop's clock pin is 175.39 ps. The model's
setup against ``rx0_clk`` at zero slews reads -115.41 ps, which is exactly
89.24 - 29.26 - 175.39. Against ``core_clk`` it reads -143.42 ps, or
37.81 - 31.10 - 150.12. The model writer subtracts the capture clock's
latency inside the partition, which is right for a setup check against a
clock, but the bound at the top ignores latency, so that latency became
credit.

The core reset has the same credit in its checks against the lane clocks
(-142.8 ps into ``rx0_clk``). Through ``u_port1/core_rst_n`` into
``p1_rx1_clk`` the model read 433.3 ps of slack against 285.9 ps flat. The
table did not show it, because that pin's worst slack is its path into
``core_clk``. The top's own views had the same error with the top's tree
added: ``core_rst_n`` against ``core_clk`` read -445.3 ps and
``p5_rx0_rst_n`` against ``core_clk`` -381.3 ps at zero slews.

Fix
---

After it writes a model, the views stage (``flow/views.tcl``) looks at every
setup table of an input. When every path from that input to the table's
clock is a max delay without clock latency, it measures the capture clock
latency of those paths (the latest over their endpoints) at each clock pin
slew of the table's index and adds it to that row. The raised tables hold
the path and the recovery time alone, so they no longer change along the
clock slew (``rx0_rst_n`` to ``core_clk`` reads 6.70 to 6.71 ps at zero data
slew). The stage log lists every raised check::

    Raised the setup of rx0_rst_n to core_clk by 150.1 to 185.1 ps of capture latency
    Raised the setup of rx0_rst_n to rx0_clk by 175.4 to 208.2 ps of capture latency
    Raised 6 setup checks bounded by a max delay without clock latency

The partition raises 6 checks at every corner (SS, TT and FF) and the top
34 (``core_rst_n``, ``cfg_rst_n`` and each ``pP_rxL_rst_n`` against its lane
clock and ``core_clk``), for example::

    Raised the setup of p5_rx0_rst_n to core_clk by 271.1 to 306.0 ps of capture latency

The first version (commit 478dc53) took only the worst path at each
endpoint. A partition pin at the top is checked against two clocks, so the
lane resets' checks against ``core_clk`` were missed there and the top raised
only 18. Commit 8b7b6bb looks at each clock on its own, and the partition's
views are the same with both.

Results
-------

The raised SS view is an input of the top's synthesis and layout stages.
Synthesis and the floorplan reran and gave the same floorplan, so the
placement was kept, but the post-tree repair resized 7 cells fewer and put
in 3,008 hold buffers instead of 3,117, so the top's layout changed from its
clock tree on. The table gives the worst
optimism and the worst pessimism of each pin class, flat less model, in ps.
The middle column times the release layout on the raised partition views,
and the last one is the rebuild of commit 478dc53.

=================== ============== ============== ==============
Pins                release layout release layout layout of
                    and views of   and views of   478dc53
                    7fa774f        478dc53
=================== ============== ============== ==============
Setup at SS
top registers       -1.6 / +1.8    -1.6 / +1.8    -1.2 / +1.7
lane inputs         -0.2 / +0.5    -0.2 / +0.5    -0.2 / +0.5
transmit port       -6.4 / +24.1   -6.4 / +24.1   -11.6 / +33.4
scan ports          -6.5 / +24.2   -6.5 / +24.2   -12.3 / +33.5
lane resets         -177.6 /       +0.7 / +0.9    +0.6 / +0.9
                    -146.9
Hold at FF
top registers       -0.5 / +4.8    -0.5 / +4.8    -0.5 / +4.5
lane inputs         -0.4 / +0.2    -0.4 / +0.2    -0.4 / +0.2
transmit port       -4.0 / +6.1    -4.0 / +6.1    -9.9 / +10.1
scan ports          -4.5 / +9.9    -4.5 / +9.9    -10.2 / +11.6
=================== ============== ============== ==============

The lane resets have no hold check. On the rebuilt layout
``u_port5/rx0_rst_n`` reads 385.35 ps on the model and 386.03 ps flat, and
``u_port1/core_rst_n`` into ``p1_rx1_clk`` 282.82 ps against 283.23 ps.

On the rebuilt layout the transmit and scan ports read up to 12.3 ps
optimistic, beyond the 10 ps that the reset pins now meet. This is not a
model error. At ``u_port5/tx_data[75]`` the data arrives at 752.86 ps on
the model and 752.69 ps flat, and the difference lies in the output delay's
reference register, a top register at 1373.57 ps with 36.40 ps of clock
reconvergence credit on the model and a partition register at 1375.84 ps
with 22.38 ps flat. That comparison stays open.

The rebuilt top's routed repair reports setup +23.7 ps at SS and hold
+9.8 ps at FF (+22.0 and +4.3 on the release layout), with no router DRC.
``make flat-timing`` on it passes, with setup +13.1 ps at SS and hold +5.9 ps
at FF in both modes (release build +16.6 and +5.9).

Not checked
-----------

* No sign-off run was made on the rebuilt top, so the release's sign-off
  does not cover its layout. The partition's layout did not change.
* The Gray crossings, clock targets, scan shift and reset runs were not
  repeated on the rebuilt top.
* The top's own raised models were not compared with flat timing of a chip,
  and the TT views are not compared by any check.
* Only setup tables are raised. Neither level has a hold check that a
  minimum delay without clock latency bounds, so that case was not tried.
