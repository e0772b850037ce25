Top clock repair
================

The layout of commit b5e3540 put the core clock's insertion across the
hierarchy at 607.1 ps at SS, past the specification's 595 ps, at
``u_port0/u_tx_buffer.fields[504]``. This record follows the trials that
found the cause in the top's tree, and the layout of commit c1a1711 that
mends it. Figures are at SS in the functional mode; "flow" figures are the
flow's own timing on its extraction, "flat" figures those of ``make
clock-targets`` on the top with the eight partition copies in place.

Where the time went
-------------------

Flat timing of the layout of commit b5e3540, walked back from each
partition's clock pin and from the top's latest sinks (a probe outside the
project):

* The partitions' pins arrived between 368.7 ps (``u_port3``) and 411.8 ps
  (``u_port0``), and each partition added 194.7 to 198.5 ps behind its
  pin, so ``u_port0``'s registers came at 607.1 ps and the next partition's
  at 587.7 ps. The top's own sinks ended at 593.8 ps (a sequence macro's
  clock pin behind its clock gate) and 589.8 ps (pipe bus trunk registers).
* Every partition pin has a leaf buffer beside it. ``u_port0``'s, at the
  die's west end, was fed over 143 um from a BUFx12 that also fed
  ``u_port1``'s leaf: 90 ps from that buffer's output to the leaf's output,
  against 58 to 85 ps for the other partitions.
* The sequence macros' gates hung on a buffer that the flow's leaf slew step
  had added at the gates, fed over 115 um back from a leaf 80 um east.
* The path of every core sink begins with the pin's buffer at the south
  edge (426.0, 1.1 um) and a single wire of 186 um to a BUFx12 beside the
  clock mux at the centre (358.6, 118.8 um); that stage took 68 ps.

Trials
------

Each trial ran the routed clock repair on the routed database of the same
layout (``6_route.odb``, the same bytes before and after the fill change),
with the flow's timing read after extraction, in a folder outside the
build; the first flat figure is of a build of the whole flow with that
trial.

============================================= ============ =========== ========================================
Trial                                         u_port0, ps  top, ps     note
============================================= ============ =========== ========================================
none (flow figures of the routed layout)      608.6        593.9       partition pin counted with 199 ps
u_port0's leaf half-way along its wire        590.8        589.9       the sequence macros' gate buffer too, both upsized; flat 597.4 ps
as above, split wires on M5 to M7             596.4        589.9       no gain from the layers
a repeater half-way, leaf left at the pin     605.9        608.1       a stage more costs more than the wire
leaf two thirds of the way to the pin         594.5        592.2       pin edge within the clock slew limit
root path half-way, then the leaf two thirds  582.3        581.3       flat 585.3 ps
============================================= ============ =========== ========================================

* With the leaf half-way, the wire left to ``u_port0``'s pin gave it a
  64.8 ps edge at TT, over the 60 ps clock slew limit, and the partition's
  insertion behind the pin grew with the edge: flat timing of that build
  read 597.4 ps at ``u_port0``, where the flow had foreseen 590.8 ps.
* At two thirds of the way the pin's edge stays under the limit, but that
  alone leaves ``u_port0`` and the sequence macros within 3 ps of 595 ps.
* Moving the buffer on the root path half-way along its 186 um wire takes
  12.6 ps off every core clock sink, the partitions' pins included, and
  keeps the skew between them.

The layout of commit c1a1711
----------------------------

Run *clock repair*: ``make top-final`` on commit c1a1711 (the stages from
the floorplan on ran again, since the top's settings changed, and the routed
database came out with the same SHA-256 as before), then
``make clock-targets``, on 2026-12-27.

* The routed clock repair (``flow/clock_eco.tcl``, report
  ``build/rseq_top/reports/clock_eco.txt``) moved
  ``clkbuf_0_core_clk_sinks166163`` half-way along the root wire, and
  ``clkbuf_leaf_5__021470_`` two thirds of the way along its wire to
  ``u_port0``, both as BUFx16f, with ``clkbuf_5_2__f__021470_`` upsized to
  BUFx16f. No other sink was past 590 ps after the root move.
* Clock pin slew at TT after the routed repair: worst 60.4 ps at a clock
  gate of the cell allocator, as before the change, and no register clock
  pin over 60 ps.
* The routed repair then reached +37.1 ps of setup at SS (+34.7 ps before)
  and +11.2 ps of hold at FF, with 197 hold buffers.
* The fill now places decoupling cells first: 509,709 fill instances in
  place of 4.18 million, a final database of 0.42 GB in place of 1.27 GB.
* ``make clock-targets``::

      latest 585.3 at u_port0/u_tx_buffer.fields[504]$_DFF_P_/CLK
      earliest 498.9 at u_stamper1.seq_value[13]$_DFFE_PP_/CLK
      PASS  core_clk skew 86.3, at most 100
      PASS  core_clk insertion 585.3 from its pin, at most 595

  At FF: skew 64.2 ps, insertion 386.6 ps. The partition's own figures are
  unchanged (core skew 14.0 ps, lane skew 52.2 ps and insertion 218.2 ps).

Sign-off
--------

Run *clock sign-off*: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` on a clean checkout of commit c1a1711, with the build of
that layout in place, from 04:33 UTC on 2026-12-27. The stages of both
levels were up to date; the top's hand-off views were written again from
its new final layout.

* Partition whole run: SIGNOFF PASS, 27 checks, 1,158 s, with the figures
  of run *repairs sign-off* (power 3.097 mW, setup +51.4 ps, hold +6.6 ps,
  4,010 um2 of cells)::

      SIGNOFF PASS rseq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

* Top whole run: SIGNOFF PASS, 29 checks, 11,365 s (3 h 9 min), its
  figures written to ``runs/signoff.csv`` (power 185.113 mW, setup
  +27.4 ps at SS, hold +10.3 ps at FF, 14,840 um2 of cells, 61,440 cells
  from synthesis, 89,889 timed endpoints, 21 exceptions on 338
  endpoints)::

      SIGNOFF PASS rseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  The command ran up to three tool sessions side by side on the top's
  database (0.29 GB as the command exported it), so the timing audits of
  both modes at SS ran together, from about 05:26 and 05:33 to about
  07:35, and the memory in use, sampled once a minute, peaked at 29.1 GB
  of 47 GB; DRC took 6,468 s on 706 of the die's 3,528 windows, and routing
  ended last, after 11,343 s. The goals check passed every item: die area
  352,800 um2, power 185.11 mW against 213.5 mW, transmit use 1000 per
  mille, no elastic-buffer error. Worst slew 0.303 ns at SS, IR drop 0.95%
  on VDD and 0.60% on VSS, clock slew 38.4 ps at TT at 16,660 register
  clock pins, core port skew 29.0 ps at SS against 45.7 ps.

* Own checks, run beside the top's whole run, all passed, and every bad
  input of ``make checks-faults`` and ``make gatesim-faults`` failed its
  check: flat setup +17.0 ps at SS and hold +6.6 ps at FF in both modes,
  Gray crossings at most 185.1 ps with a spread of at most 7.3 ps at SS,
  the clock targets above, SLVT 21.35% at the top, 0.24% in the partition
  and 8.75% over both, partition utilization 57.1%, channels 11.68 to 11.82
  um, 10 and 99 scan chains shifted, the reset runs of RTL and netlists,
  no elastic-buffer error in eight runs, and the power target at 70.698 mW
  against 72.1 mW (top 45.924 mW, 8 x 3.0967 mW). The model accuracy check
  passes its items and reads the transmit ready and scan inputs up to
  17.1 ps optimistic at SS (12.7 ps on the layout of commit b5e3540);
  register pins stay within 3.3 ps for setup and 7.7 ps for hold.
* The landing checks (``.ci/run`` with an empty HOME) passed 8 of 8 on a
  clean clone of commit c1a1711, beside the top's whole run.
