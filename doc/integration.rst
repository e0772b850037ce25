Roraima-SEQ integration
=======================

Roraima-SEQ is delivered as the hardened top level ``rseq_top`` with eight
placed instances of the hardened partition ``rseq_port`` inside it. You place
it as one hard block beside the switch's telemetry block, which fills the notch
of its L outline. The ports and registers are specified in *Roraima-SEQ
interfaces* and the design in *Roraima-SEQ specification*.

Views
-----

``make handoff`` builds the views of both levels from a clean checkout and
gathers them in ``build/handoff/rseq_top/`` and ``build/handoff/rseq_port/``.
Each file there is a hard link to the output of the stage that writes it,
so the folders take no space of their own. You need only the top's folder.
The partition's folder holds the views that the top is built on, and with
them you can time the block flat, as ``make flat-timing`` does.

In the table LEVEL stands for ``rseq_top`` or ``rseq_port``. The stages are
those of ``make top-final`` and ``make top-views`` for the top, and of
``make port-final`` and ``make port-views`` for the partition.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - stage that writes it
   * - ``LEVEL.gds``
     - the final layout, with the macros merged in (at the top also the
       eight partitions)
     - ``final`` (``flow/final.tcl``, then ``flow/gds_merge.py``)
   * - ``LEVEL.lef``
     - abstract with the outline, the pins, the supply pins and the
       obstructions
     - ``handoff_SS`` (``flow/views.tcl``), at the top followed by
       ``flow/lef_outline.py``
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner
     - ``handoff_SS``, ``handoff_TT``, ``handoff_FF``, one session each
   * - ``LEVEL.v``
     - routed Verilog netlist (at the top with the partitions as instances)
     - ``handoff_SS``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the level's own routing
     - ``handoff_SS``, ``handoff_TT``, ``handoff_FF``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, with a written reason above every exception
     - copied from ``constraints/`` by the views target

Each corner's timing model is written from the routed layout's extracted
wires, which reach the timer through that corner's SPEF file, and from the
functional constraints without their input driving cells, so that no arc
counts a driver of the slow library. Where every path from an input to a
clock is bounded only by a maximum delay that ignores clock latency, as on
the resets, the views stage raises that input's setup check by the clock
latency inside the level, which the model writer subtracts. The top's
abstract covers the L only with its obstructions, so the north-east quarter
stays free.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

Note the following limits before you rely on the views:

* The SRAM macros of the kit have a typical view only. Their timing is
  derated by 10% either way at every corner, so every figure that rests on
  them is an estimate.
* The kit's extraction rules hold one RC corner. The three SPEF files of a
  level carry the same wires and differ only in the last digit of a few
  values (25 of 861,289 lines at the partition, 2,494 of 12.5 million at the
  top). The corner in a file's name is that of the session that wrote it.
* The timing models are written in the functional mode only, and hold no
  power or noise data. Time the shift mode on the netlist and SPEF.
* A model gives each reset input a setup check against every clock whose
  reset synchronizers it reaches. The check holds the path to the
  synchronizers and their recovery time, without any clock latency, and the
  500 ps bound itself is not in the model. Bound the resets on your side by
  ``set_max_delay 500 -ignore_clock_latency`` with ``set_false_path -hold``,
  as the top's constraints do. A plain setup check against the clock would
  count your clock latency at the pin as credit. Keep the resets
  asynchronous on your side of the pin.
* The netlist has no supply connections.

How far the partition's models hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is built and signed off on the partition's Liberty models.
``make model-accuracy`` times the routed top once on those models with the
top's own SPEF, as the top's flow does, and once flat, with the partition's
netlist in every copy and its SPEF read in each copy's place.
It then compares the worst slack through every data pin of every copy,
setup at SS and hold at FF. A negative difference (flat less model) means
that the model is optimistic. On the layout of commit 478dc53 (record
*Partition models at the reset pins* of *Runs*) 7,528 pins have a setup
path and 7,512 a hold path, all of them in both views.

.. list-table:: Flat less model slack (ps), layout of commit 478dc53
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - partition pins
     - pins
     - setup at SS, worst optimism
     - setup at SS, worst pessimism
     - hold at FF, worst optimism
     - hold at FF, worst pessimism
   * - to and from top registers (pipe, ACK, NACK, credit, space, link,
       status, ``core_rst_n``)
     - 5,256
     - -1.2
     - +1.7
     - -0.5
     - +4.5
   * - lane inputs (``rxL_valid``, ``rxL_data``)
     - 1,040
     - -0.2
     - +0.5
     - -0.4
     - +0.2
   * - transmit port (``tx_*``)
     - 1,056
     - -11.6
     - +33.4
     - -9.9
     - +10.1
   * - scan ports
     - 160
     - -12.3
     - +33.5
     - -10.2
     - +11.6
   * - lane resets (``rxL_rst_n``)
     - 16
     - +0.6
     - +0.9
     - no hold check
     -

On every path between registers the models agree with flat timing within
2 ps at SS and 5 ps at FF, and you can trust them there. The transmit and
scan ports are timed against top ports, whose delays count from a reference
register at the mean clock arrival. That register is a top register on the
models and a partition register in flat timing, so the clock reconvergence
credit of the required time differs while the data arrival agrees. For
example, ``u_port5/tx_data[75]`` arrives at 752.9 ps on the model and
752.7 ps flat. Its reference register is clocked at 1373.6 ps with a credit
of 36.4 ps on the model, and at 1375.8 ps with 22.4 ps flat, so the model
reads 11.6 ps more slack. The difference is therefore about constant over
the outputs of one copy, changes from copy to copy and moves with the top's
layout. On the layout of commit 12f76e6 it was at most 6.5 ps at SS. The
``tx_ready`` inputs, which reach only the two-entry output stage, read 2.5
to 2.8 ps less slack flat than on the models at SS.

The lane resets are bounded only by the 500 ps maximum delay that ignores
clock latency. The model writer turns the partition's path from the pin to
the reset synchronizers into a setup check less the clock latency inside
the partition, and the views stage adds that latency back, so each check
holds the path and the recovery time alone. The models then read the lane
resets 0.6 to 0.9 ps pessimistic. At ``u_port5/rx0_rst_n``, for example,
the model's slack is 385.4 ps and the flat slack 386.0 ps, where the
unraised model of the release build read 177.6 ps more than flat timing.
The core reset's checks against the lane clocks are raised in the same
way, although that pin's worst slack is the one against ``core_clk``. The
top's own models are raised too (``core_rst_n``, ``cfg_rst_n`` and every
``pP_rxL_rst_n``), but they were not compared with a flat timing of the
chip.

Outline and keep-out
--------------------

The block's bounding box is 840 x 420 um, with its origin at the south-west
corner. The quarter with x above 420 um and y above 210 um belongs to the
telemetry block. The block puts no cell, wire or supply strap there, and you
may use it freely. The pin ranges below are the pins' centres, read from the
abstract of the layout of commit 12f76e6.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 12 58

   * - ports
     - edge
     - placement
   * - ``in0_*``, ``in1_*``
     - west
     - y 162.5 to 264.6 um, on M4
   * - ``scan_*``
     - west
     - y 21.0 to 138.5 um, on M4
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - x 16.8 to 403.1 um on the west leg, on M5 and M7
   * - ``pP_rx0_*``, ``pP_rx1_*``, ``pP_tx_*``
     - south
     - under partition P, in the order rx0 (M5), rx1 (M3), tx (M3), and
       planes 0 to 7 west to east in the MAC's lane order, x 24.8 to
       805.5 um
   * - ``core_clk``, ``core_rst_n``
     - south
     - x 420.1 and 421.0 um, on M5, in the channel between planes 3 and 4

The block routes signals up to M7 inside its outline, and only its supply
straps use M8 and M9.

Clocks and resets to provide
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - port
     - source
     - requirement
   * - ``core_clk``
     - switch PLL
     - 1093.75 MHz (0.91428 ns). The block's tree adds at most 595 ps from
       the pin, which the timing model includes.
   * - ``pP_rxL_clk``
     - the plane's SerDes CDR, one for each lane
     - 781.25 MHz +-100 ppm (1.27987 ns at the fast edge), asynchronous to
       every other clock. The block's tree adds at most 350 ps from the
       partition pin.
   * - ``cfg_clk``
     - any
     - 250 MHz (4 ns), asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz (10 ns), shift only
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

The constraints add a setup uncertainty of 25 ps (30 ps on the lane clocks)
and a hold uncertainty of 8 ps to every clock. Every clock is asynchronous to
every other.

Port budgets
------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loading 5 fF. The external part of each path must fit the budget that the
block leaves in the table. A budget counts from the clock's mean arrival at
the block's registers, because the constraints take the register nearest to
that arrival as the reference of each port delay, so the block's own clock
insertion is already counted. Every minimum delay is 0 unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - ports
     - clock
     - budget outside the block
   * - ``in0_*``, ``in1_*``
     - ``core_clk``
     - 410 ps, inputs and outputs
   * - ``pP_tx_*``
     - ``core_clk``
     - 365 ps, inputs and outputs
   * - ``pP_rxL_valid``, ``pP_rxL_data``
     - ``pP_rxL_clk`` at its pin
     - 450 ps (the PCS abuts the block)
   * - ``reg_*``
     - ``cfg_clk``
     - 1600 ps (40% of the period), inputs and outputs
   * - ``scan_in``, ``scan_out`` in ``func``
     - the clock of the chain
     - 20 ps, since the tester holds ``scan_in`` and ignores ``scan_out``
   * - every input and output in ``shift``
     - ``scan_clk``
     - 4000 ps, and inputs change at least 100 ps after the shift edge
   * - ``core_rst_n``, ``cfg_rst_n``, ``pP_rxL_rst_n``
     - none
     - 500 ps from the pin to the reset synchronizers inside

Inside each copy the partition's own constraints give its transmit port
465 ps outside, the top's 365 ps plus the top's port buffer and wire, and
``tx_ready`` a hold budget of -45 ps. The top launches ``tx_ready`` at its own
mean clock arrival, up to 45 ps before the partition's registers at FF, so
the hold delay for that input sits inside the partition and the top's port
needs none.

Constraint exceptions
---------------------

Neither level uses clock groups, multicycle paths or minimum delays. Each
crossing between clocks is bounded instead by a maximum delay that ignores
clock latency, and its hold check is dropped. The reasons below stand as
comments above each exception in the constraint files.

.. list-table:: ``rseq_top``, mode ``func``
   :header-rows: 1
   :widths: 38 62

   * - exception
     - reason
   * - ``scan_mode`` and ``scan_en`` held at 0
     - The core and cfg clock muxes then pass their functional clocks, and
       every flop takes its functional input.
   * - 500 ps through ``u_port*/core_rst_n`` to the lane clocks, no hold
     - The registered core reset also enters the lane reset synchronizers in
       each partition, which is a crossing into the lane clocks.
   * - 500 ps from ``core_rst_n``, ``cfg_rst_n`` and ``p*_rx*_rst_n``, no
       hold
     - The resets arrive without a clock and reach only reset
       synchronizers, which make the release safe on their own clocks.
   * - 500 ps from ``cfg_clk`` to ``u_reg_block.u_request_sync``, no hold
     - The request is a level taken by a two-flop synchronizer in
       ``core_clk``.
   * - 500 ps from ``core_clk`` to ``u_reg_block.u_ack_sync``, no hold
     - The acknowledge is a level taken by a two-flop synchronizer in
       ``cfg_clk``.
   * - 500 ps from ``cfg_clk`` to ``u_reg_block.u_session_sync``, no hold
     - SESSION changes only between accesses, and the core side takes it once
       two synchronized samples agree.
   * - 500 ps from ``u_reg_block.held_*`` to ``core_clk``, no hold
     - The held address, write flag and data stay still from before the
       request rises until after the acknowledge falls, and the core side
       takes them on the synchronized request.
   * - 500 ps from ``u_reg_block.rdata_core`` to ``cfg_clk``, no hold
     - The read data stays still while the acknowledge is up, and the cfg
       side takes it on the synchronized acknowledge.

The lane reset inputs are also launched on their own lane clock at the pin,
because the partitions' views check their lane reset pins against the lane
and core clocks.

.. list-table:: ``rseq_top``, mode ``shift``
   :header-rows: 1
   :widths: 38 62

   * - exception
     - reason
   * - ``scan_mode`` and ``scan_en`` held at 1
     - The core and cfg clock muxes, and the lane clock muxes inside the
       partitions, then pass ``scan_clk``, and every flop shifts.
   * - ``p*_rx*_clk`` held at 0
     - The lane clock muxes take ``scan_clk`` in shift, so the lane clock
       pins drive nothing that shifts.
   * - 500 ps from ``core_rst_n``, ``cfg_rst_n`` and ``p*_rx*_rst_n``, no
       hold
     - The resets stay asynchronous in shift and reach only the reset
       synchronizers, whose outputs ``scan_mode`` holds inactive.

Inside every copy the partition's own exceptions apply. They are built into
its views, and ``make flat-timing`` carries them over to each copy, on the
top's clocks of that copy's plane.

.. list-table:: ``rseq_port``, mode ``func``
   :header-rows: 1
   :widths: 38 62

   * - exception
     - reason
   * - ``scan_mode`` and ``scan_en`` held at 0
     - Each lane clock mux then passes its lane clock, and every flop takes
       its functional input.
   * - 500 ps from ``rx0_rst_n`` and ``rx1_rst_n``, no hold
     - The PCS releases a lane reset without a clock, and only reset
       synchronizers take it.
   * - 500 ps from ``core_rst_n`` to the lane reset synchronizers, no hold
     - The core reset also clears the write side of each elastic buffer
       through the lane reset synchronizer, a crossing into the lane clock.
   * - 500 ps from ``rxL_clk`` to ``u_ebL.u_write_gray_sync``, no hold
     - The write pointer is Gray coded, so each bit may land a cycle apart.
   * - 500 ps from ``core_clk`` to ``u_ebL.u_read_gray_sync``, no hold
     - The read pointer is Gray coded in the same way.
   * - 500 ps from ``rxL_clk`` to ``u_ebL.u_overflow_sync``, no hold
     - The overflow toggle changes at most once per lane word and is
       synchronized into ``core_clk``.
   * - 500 ps from ``u_ebL.entries`` to ``core_clk``, no hold
     - An entry is read in ``core_clk`` only after the synchronized write
       pointer shows it written, two core cycles after its last write.

.. list-table:: ``rseq_port``, mode ``shift``
   :header-rows: 1
   :widths: 38 62

   * - exception
     - reason
   * - ``scan_mode`` and ``scan_en`` held at 1
     - The lane clock muxes then pass ``scan_clk``, and every flop shifts.
   * - 500 ps from ``rx0_rst_n`` and ``rx1_rst_n``, no hold
     - The lane resets stay asynchronous in shift and reach only the reset
       synchronizers, whose outputs ``scan_mode`` holds inactive.
   * - no hold from ``core_rst_n`` to the lane reset synchronizers
     - These flops are in no chain and ``scan_mode`` holds their outputs
       inactive. The recovery check against ``scan_clk`` stays.

The delay of every Gray pointer bus and of the overflow toggle, in every copy,
is listed by ``make gray-crossings`` against the specification's 500 ps and
60 ps (*Runs*, record *Gray crossings of every partition copy in place*).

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

The block has one supply pair, VDD and VSS. Its supply pins in the abstract
are the M9 straps, 2.0 um wide at a pitch of 10 um for each net, with VSS
5 um from VDD. They run the full height over the west leg and up to
y 209 um in the east. You connect the chip grid to these straps. M8 carries
straps of the same width and pitch below them, and M7 (0.544 um at 10.8 um)
joins M8 to the M6 straps over the cells. The specification's section
*Power grid* derives the widths and pitches from the current. Each
partition brings its supplies out on M6 straps (0.288 um at a pitch of
5.4 um), which the top joins from M7. Each memory's M4 supply pins meet M5
straps at a pitch of 2.7 um over the macro.

The static IR drop limit of 2% of the supply is shared as 0.6% inside each
partition and 1.4% at the top, because the top carries the 103 mW of the
macros over the bank field. The block's IR analysis takes its sources as
one point for each net in every 40 um square, each on a crossing of that
net's M9 and M8 straps (181 points a net), standing for your bumps. Your
grid must therefore feed the M9 straps at least that densely, at their
crossings with M8 or as close to them as your bumps allow. On the layout of
commit 12f76e6 the partition drops 0.24% on VDD and 0.27% on VSS, and the
top 1.11% on VDD and 1.04% on VSS (see *Runs*, record *Top closure*).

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
