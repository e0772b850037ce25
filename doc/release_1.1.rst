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

State: release 1.1 is not yet made. Its power work waits until the layout
with the RTL repairs is signed off, and the README gives that layout's
state. The layout of commit 1888ab6 was the candidate before the repairs
(run *power candidate*, record *Power of release 1.1*). Its figures below
come from the sign-off command's partition whole run, from the
finished sessions of the top's power, slack, electrical, clock, IR and goal
checks run alone, from the flow's power report and from the own checks.
The top's whole run, one ``make signoff`` from a clean checkout with
``SIGNOFF_ARGS=--record`` and the release runs (``make release``) have not
been run on it.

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

Figures of the candidate
------------------------

From the runs on the layout of commit 1888ab6 (*Runs*, record *Power of
release 1.1*); the README's table gives every target beside release 1.0's
figure.

* Power: the command's power check of the top passed its 21 items, and its
  instance table gives the top's own instances 54.6 mW against 110.3 mW in
  release 1.0. With the specification's 103.0 mW for the SRAMs and the
  partition's 8 x 3.209 mW that the check adds, that is 183.2 mW against
  the goal of 213.5 mW and release 1.0's 251.2 mW; the goal's verdict had
  not come out when this note was written. The standard cells of the top and eight
  partitions take 68.6 mW against the limit of 72.1 mW (top 42.9 mW by the
  flow's report, partition 3.21 mW by its whole run), and the SRAM views
  12.7 mW against 61.6 mW.
* ``rseq_port``: every check of its whole run passes but the record check,
  which holds release 1.0's figures. Setup +33.6 ps and hold +6.3 ps, IR
  drop 0.27% and 0.28% against 0.6%, clock slew 44.9 ps at TT, 14,548
  cells, coverage 100% and mutants 30 of 30 and 20 of 20.
* ``rseq_top``: the command's functional sessions read setup +23.0 ps at
  SS (trunk into ``u_port7/pipe_data``), hold +1.0 ps at FF (the trunk's
  repeat stage into its trunk stage) and the worst slew 0.290 ns at SS; the
  shift mode and the checks' verdicts had not finished. Coverage 99.7% of lines and 98.9% of
  branches, mutants 29 of 30 (the same survivor as in release 1.0) and 20
  of 20.
* Flat timing: setup +12.5 ps at SS, hold +5.3 ps at FF in both modes.
* Clock targets: core skew 92.8 ps and insertion 601.8 ps across the
  hierarchy at SS, against 100 ps and 595 ps (a miss); lane skew 73.5 ps
  and insertion 237.9 ps.
* Gray crossings: worst 232.2 ps and spread 33.1 ps at SS, 103.4 ps and
  9.6 ps at FF.
* Elastic buffers at +100 and -100 ppm: no error in eight runs (seeds 1 to
  4, both skew patterns), fill 0 to 11 of 16, at least 21 drift words a
  lane.
* SLVT 16.2% at the top, 0.1% in the partition, 6.1% over both; partition
  utilization 59.1%, over the 58% that the utilization check now takes as a
  ceiling; channels 11.68 to 11.82 um; scan shift and the
  four-state reset runs pass at both levels.

Open items
----------

* The top's hold at FF, +1.0 ps against release 1.0's +11.0 ps, with a
  routed repair that keeps 3 ps of hold margin.
* The clock insertion across the hierarchy (601.8 ps against 595 ps). A
  trial that hung the partition's word-register gate one level nearer the
  root took those registers back to the partition's other sinks, but the
  top's own latest register, a return repeater of the pipe bus, then came
  at 601.2 ps, so the top's tree as a whole stands later than in release
  1.0 and needs work of its own.
* Margins given away within their limits, as the README lists them.
* The transmit and scan ports on the partition's models, up to 21.3 ps
  optimistic at SS against flat timing.
* The top's whole run, one ``make signoff`` from a clean checkout with
  ``SIGNOFF_ARGS=--record``, and ``make release``.
* The surviving top mutant of release 1.0.
