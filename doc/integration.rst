Roraima-SEQ integration
=======================

Roraima-SEQ is delivered as the hardened top level ``rseq_top`` with eight
placed instances of the hardened partition ``rseq_port`` inside it. You place
it as one hard block beside the switch's telemetry block, which fills the notch
of its L outline. The ports and registers are specified in *Roraima-SEQ
interfaces* and the design in *Roraima-SEQ specification*.

Views
-----

The Makefile builds every view from a clean checkout: ``make top-views``
writes those of ``rseq_top`` into ``build/rseq_top/handoff/``, and
``make port-views`` those of the partition into
``build/rseq_port/handoff/``, which the top is built on. You need only the
top's. Each corner's timing model is written in a session of its own, from
the routed layout's extracted wires and from the functional constraints
without their input driving cells, so that no arc counts a driver of the
slow library.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - ``build/rseq_top/final.gds``: the top with the eight partitions and
       the macros merged in
   * - LEF
     - ``rseq_top.lef``: abstract with the 840 x 420 um box, the pins, the
       supply pins and obstructions over the L only, so that the north-east
       quarter stays free
   * - Liberty
     - ``rseq_top_SS.lib``, ``rseq_top_TT.lib``, ``rseq_top_FF.lib``: timing
       model at each corner, with the ports' budgets against ``core_clk``,
       the lane clocks and ``cfg_clk``
   * - netlist
     - ``rseq_top.v``: routed Verilog netlist with the partitions as
       instances
   * - SPEF
     - ``rseq_top.spef``: parasitics of the top's routing at SS;
       ``build/rseq_top/views_TT.spef`` and ``views_FF.spef`` hold the other
       corners'
   * - SDC
     - ``rseq_top.func.sdc`` and ``rseq_top.shift.sdc``, one file per mode,
       with a written reason for every exception

The SRAM macros of the kit have a typical view only, so their timing is
derated by 10% at every corner, and every figure that rests on them is an
estimate.

Outline and keep-out
--------------------

The block's bounding box is 840 x 420 um, with its origin at the south-west
corner. The quarter with x above 420 um and y above 210 um belongs to the
telemetry block. The block puts no cell, wire or supply strap there, and you
may use it freely. These are the sizes of the first estimate, and the views
that the Makefile builds carry the figures of the placed design.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - edge
     - placement
   * - ``in0_*``, ``in1_*``
     - west
     - y 155.4 to 264.6 um, on M4
   * - ``scan_*``
     - west
     - y 21 to 138.6 um, on M4
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - on the west leg (x below 420 um)
   * - ``pP_rx0_*``, ``pP_rx1_*``, ``pP_tx_*``
     - south
     - under partition P, in the order rx0, rx1, tx, and planes 0 to 7 west to
       east in the MAC's lane order
   * - ``core_clk``, ``core_rst_n``
     - south
     - in the channel between planes 3 and 4

The block routes up to M7 inside its outline, and its supply straps use M8 and
M9.

Clocks and resets to provide
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - port
     - source
     - requirement
   * - ``core_clk``
     - switch PLL
     - 1093.75 MHz. The block's tree adds at most 595 ps from the pin, which
       the timing model includes.
   * - ``pP_rxL_clk``
     - the plane's SerDes CDR, one for each lane
     - 781.25 MHz +-100 ppm, asynchronous to every other clock. The block's
       tree adds at most 350 ps from the partition pin.
   * - ``cfg_clk``
     - any
     - 250 MHz, asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz, shift only
   * - ``core_rst_n``
     - chip reset
     - asynchronous, low for at least 8 core cycles with every clock running
   * - ``cfg_rst_n``
     - chip reset
     - asynchronous, low for at least 4 cfg cycles with ``cfg_clk`` and
       ``core_clk`` running
   * - ``pP_rxL_rst_n``
     - the plane's PCS
     - asynchronous, low for at least 4 cycles of its lane clock with that
       clock and ``core_clk`` running

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loading 5 fF. The external part of each path must fit the budget that
the block leaves: 410 ps at the ingress, 365 ps at the MAC transmit ports,
450 ps of the lane clock at the receive lanes (the PCS abuts the block) and
40% of the cfg period at the register port.

Scan
----

The block is timed in two modes. In ``func`` you hold ``scan_mode`` and
``scan_en`` at 0. In ``shift`` you hold both at 1 and clock ``scan_clk``,
which clock muxes inside the block select for every domain, and the reset
synchronizers are held inactive. Inside the block the partitions' ``scan_clk``
pins hang on the output of the core clock mux, so they carry ``core_clk`` in
``func`` and ``scan_clk`` in ``shift``. The 99 chains enter at ``scan_in`` and leave
at ``scan_out``, indexed as the interface's chain table gives. Each chain
lies in one functional clock domain and holds at most about 1000 flip-flops.

Power
-----

The block has one supply pair, VDD and VSS. Its supply straps run on M8 and
M9, wide over the replay banks in the upper west leg, and you connect the chip
grid to the top's highest straps. The block's IR analysis takes its sources
as points on those straps at a pitch of 40 um, standing for your grid, and
holds the static drop to 1.4% of the supply at the top and 0.6% inside each
partition. The macros draw 103 mW in that analysis.

After each reset
----------------

After a core reset, alone or with the others, the host must do the following:

1. Read STATUS. The read is held until the initialization sweep ends and
   returns bit 0 set.
2. Write SESSION with a session other than the one that the far end holds,
   normally the previous session plus one. The register keeps its value
   through a core reset, so you must write it every time.
3. Write CTRL with the enables of the planes to use. Each enabled plane sends
   a sync frame of the new session.
4. Poll STATUS until bits [15:8] and [23:16] show every enabled plane aligned
   and its session confirmed. The planes then take cells.

REPLAY_TIMEOUT and CREDIT_LIMIT return to their reset values, so write them
after step 1 if you use other values.

After a cfg reset alone, traffic goes on and the planes keep their session.
SESSION reads 0 until it is written, which matters only at the next core
reset, whose steps write it again. An access that was in flight must be
repeated.

After a lane reset the plane realigns at the next ALIGN pair without help.
The flits lost in the reset are recovered by the replay timeout and the
running credit count, and you can watch STATUS for the plane's alignment
bit.
