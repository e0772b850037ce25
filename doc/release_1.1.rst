Roraima-SEQ release 1.1
=======================

Release 1.1 of Roraima-SEQ is a lower-power respin of release 1.0. The
switch carries 64 copies of the block, so every milliwatt of ``rseq_top``
counts 64 times. The ports and the registers stay as they were in release
1.0, and the specification adds two power limits (section *Power*). The RTL
also carries the six repairs of record *RTL repairs* in *Runs*, and the
testbench a case for each.

Release 1.0 is commit 7fa774f. ``make signoff`` on a checkout of that commit
rebuilds its layout, whose DEF and GDS files keep the SHA-256 of run
*release build* (record *Release 1.0* in *Runs*).

State: release 1.1 is not yet made. The layout of commit c1a1711 carries
its power changes, the RTL repairs and the top's routed clock repair. Both
its levels are signed off, and the top's release run has not run on it (see
*Figures of the layout of commit c1a1711*). The layout of commit 1888ab6,
the candidate before the repairs, has its figures in record *Power of
release 1.1* in *Runs*.

What changed
------------

The record *Power of release 1.0* broke release 1.0's 251.2 mW down by group
and unit, and every RTL change names its cause there:

* Every SRAM is clocked only in cycles that access it, through a clock gate
  in its wrapper. The kit's views charge each clock edge whatever the
  enable, and the workload enables a replay bank in 4% to 16% of the
  cycles, a descriptor macro in 43% and a sequence macro in 33%.
* The pipe bus gives a partition zeros on ``pipe_*`` in cycles with no word
  for it, and the partition loads its word register only with
  ``pipe_valid``. Before, every partition took pipe 1's word in every cycle
  and passed it on to its transmit buffer's 4,096 data inputs.
* The flow places each memory's clock gate at the macro's clock pin, so
  that the gate's clock pin stays within the clock slew limit, repairs the
  routed top to 40 ps of setup margin, and repairs the partition's hold to
  8 ps.
* The routed top's clock tree is repaired before its timing: the buffer on
  the core clock's root path moves half-way along its 186 um wire, and the
  leaf of the partition pin that came last two thirds of the way along its
  wire (record *Top clock repair* in *Runs*). The top's rows are filled
  with decoupling cells.
* The partition's views raise the setup checks of inputs that only a max
  delay bounds (the resets) by the capture latency that the model writer had
  taken off, so the lane reset pins no longer read optimistic at the top.
* ``make eb-measure`` runs four seeds, ``make release`` runs both release
  runs, and ``make power-port``, ``make power-top`` and
  ``make power-target`` report and judge the power.

Two more changes were built and taken back: zeroing a replay bank's write
data unless the bank is written saved repeater power but cost as much again
in the gates that did it, and clock gates on the pipe bus trunk put the
trunk's registers past the clock insertion limit across the hierarchy. The
ingress entries keep their register enable for the reason that the
specification gives.

Neither change of the RTL was proved equal to release 1.0 by equivalence.
The SRAM's clock gate changes what the macro's clock pin sees, which a proof
that takes the macro as a box cannot relate to its enable. A run of the
equivalence tool on one wrapper with the macro's behavioural model ended
without an answer after its 575 s budget. The isolation of the pipe words
changes register contents that nothing reads. The locked testbench is their
test: its runs pass on the RTL of both levels, the command's gate-level runs
pass in the partition, and coverage and the mutant bars are unchanged (the
same top survivor).

Figures of the layout of commit c1a1711
---------------------------------------

From one ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean checkout
of commit c1a1711, on 2026-12-27 (*Runs*, run *clock sign-off*, record *Top
clock repair*).

* Power: 185.1 mW for the top on the workload run at SS, against the goal
  of 213.5 mW and release 1.0's 251.2 mW. The standard cells of the top
  and eight partitions take 70.7 mW against the limit of 72.1 mW (``make
  power-target``: top 45.9 mW by the flow's report, partition 3.097 mW by
  its whole run).
* ``rseq_port``: signed off, SIGNOFF PASS with 27 checks, its figures
  recorded; its layout is that of commit b5e3540. Setup +51.4 ps and hold
  +6.6 ps, IR drop 0.31% and 0.27% against 0.6%, clock slew 45.2 ps at TT,
  14,552 logic cells, coverage 100% and mutants 30 of 30 and 20 of 20,
  routed utilization 57.1%. Its release run passes (SIGNOFF PASS, 28
  checks).
* ``rseq_top``: signed off, SIGNOFF PASS with 29 checks in 3 h 9 min, its
  figures recorded. Setup +27.4 ps at SS and hold +10.3 ps at FF, worst
  slew 0.303 ns at SS against 0.32 ns, IR drop 0.95% and 0.60% against
  1.4%, clock slew 38.4 ps at TT at 16,660 register clock pins, core port
  skew 29.0 ps at SS against 45.7 ps, 89,889 timed endpoints, 21
  exceptions on 338 endpoints. Coverage 99.7% of lines and 98.9% of
  branches, mutants 29 of 30 (the same survivor as in release 1.0) and 20
  of 20.
* Flat timing: setup +17.0 ps at SS, hold +6.6 ps at FF in both modes.
* Clock targets: core skew 86.3 ps and insertion 585.3 ps across the
  hierarchy at SS, against 100 ps and 595 ps; lane skew 52.2 ps and
  insertion 218.2 ps.
* Gray crossings: worst 185.1 ps and spread 7.3 ps at SS, 85.9 ps and
  3.3 ps at FF.
* Elastic buffers at +100 and -100 ppm: no error in eight runs (seeds 1 to
  4, both skew patterns), fill 0 to 11 of 16, at least 21 drift words a
  lane.
* SLVT 21.35% at the top, 0.24% in the partition, 8.75% over both; channels
  11.68 to 11.82 um; scan shift and the four-state reset runs pass at both
  levels.

Open items
----------

* The top's release run has not run on this layout.
* The transmit ready and scan inputs on the partition's models, up to
  17.1 ps optimistic at SS against flat timing, over the 10 ps asked.
* Margins given away within their limits, as the README lists them.
* The surviving top mutant of release 1.0.
