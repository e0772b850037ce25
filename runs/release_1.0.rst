Release 1.0
===========

Run *release build*. It is ``make signoff`` with ``SIGNOFF_ARGS=--record``
on a clean clone of commit abd66e0 with an empty ``build/``, started on
2026-12-25 at 00:57 UTC on a machine of the same kind as the earlier runs,
on which nothing had been built. The layout that it built is that of commit
12f76e6: every later commit up to abd66e0 changes documents, records, check
scripts and the order of ``make signoff``, not the RTL, the constraints or
the flow. The partition's whole run wrote the same 18 figures as the run of
commit 12f76e6 in ``runs/signoff.csv`` (``git diff`` showed no change), and
every own check gave the same figures as in *Runs* for that layout.

SHA-256 of the built results, first 16 digits, for a later build to compare
with:

========================================== ================
file                                       SHA-256
========================================== ================
``build/rseq_top/final.def``               bebcc13afc1bcfac
``build/rseq_port/final.def``              3511957271519891
``build/handoff/rseq_top/rseq_top.gds``    a156c275d035ff15
``build/handoff/rseq_port/rseq_port.gds``  cb9882476cf01d09
========================================== ================

An earlier attempt
------------------

A first release build, of commit 1e69fbe, ran on 2026-12-24 on another
machine of the same kind. Its partition whole run ended SIGNOFF PASS with
the figures below, and a partition run with ``--release`` in a second build
of the same layout ended SIGNOFF PASS with 28 checks (record 20 of 20). The
machine was shut down during the top's whole run, which had passed 20 checks
(DRC among them) and had not given a verdict. Both builds and their reports
were lost with that machine, so neither run stands as a release run. The
release runs of this record's build are at its end.

Steps of make signoff
---------------------

The steps and their times, from the run's log::

    signoff: build-port passed in 65 s
    signoff: build passed in 593 s
    signoff: rseq_port passed in 1285 s
    SIGNOFF PASS rseq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: flat-timing passed in 120 s
    signoff: gray-crossings passed in 68 s
    signoff: model-accuracy passed in 79 s
    signoff: clock-targets passed in 62 s
    signoff: slvt-share passed in 6 s
    signoff: floorplan-targets passed in 2 s
    signoff: scan-shift-port passed in 1 s
    signoff: scan-shift-top passed in 36 s
    signoff: reset-sim passed in 1 s
    signoff: reset-sim-gates passed in 7 s
    signoff: eb-measure passed in 90 s
    signoff: checks-faults passed in 78 s
    signoff: gatesim-faults passed in 62 s
    signoff: rseq_top passed in 18330 s
    SIGNOFF PASS rseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed steps: none

``build-port`` is ``make port-final port-views`` and ``build`` is ``make
handoff``, which built the top and both hand-off folders from the clean
checkout (every file that *Roraima-SEQ integration* lists, in
``build/handoff/rseq_port/`` and ``build/handoff/rseq_top/``). The
partition's whole run went on beside ``build``, and the own checks beside
the top's whole run.

Both whole runs wrote their figures with ``--record``, so their record check
compared nothing (N/A); ``runs/signoff.csv`` holds the figures that they
wrote.

The partition's whole run
-------------------------

SIGNOFF PASS, 27 checks passed in 1285 s: setup +26.5 ps and hold +6.1 ps
over both modes and every corner, IR drop 0.243% on VDD and 0.269% on VSS
against 0.6%, clock slew 47.7 ps at TT against 60 ps, core port skew 4.4 ps
at TT against 45.7 ps, lane port skew 50.2 ps at SS against 64.0 ps, 14,547
synthesized cells and 4.73 mW. The command's notes on what it did not judge
in full, from its report:

* rtl: 96 of 21,987 compare points (``u_tx_gearbox.crc`` and others) rest on
  20,000 random cycles, not on a proof;
* crossings: ``rx0_rst_n`` is listed with a reason and not verified, and the
  check judges structure only (Gray coding and data stability are left to
  the bench and to ``make gray-crossings``);
* drc: the deck ran on 36 of the die's 90 windows, and 15,524 markers in 13
  rules that stock blocks break too were not judged;
* lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted;
* power: activity comes from a run without cell delays, so glitch power is
  left out.

The top's whole run
-------------------

SIGNOFF PASS, 29 checks passed in 18,330 s (5 h 6 min at ``-j 4``). From
its report:

* slack: setup +17.0 ps at SS (``in0_valid`` into an ingress entry of pipe
  0), hold +11.0 ps at FF in both modes (a scan path inside
  ``u_pipe_bus``), output hold +57.1 ps at FF (``p5_tx_data[36]``);
* electrical: 0 pins over the slew limit, worst 0.273 ns at SS against
  0.32 ns; worst capacitance 12.1 fF against 23.0 fF;
* IR drop at SS: 1.114% (7.02 mV) on VDD and 1.038% (6.54 mV) on VSS
  against 1.4%, from the 181 source points of each rail;
* clocks: slew 40.4 ps at TT at 16,607 register clock pins against 60 ps;
  core port skew 22.5 ps at SS against 45.7 ps;
* size: 59,347 logic cells against 180,000 (120,000 planned), the
  partitions not counted; 175,627 cells over both levels;
* levels: the partition's report says PASS;
* coverage 99.71% of lines and 98.89% of branches; mutants 29 of 30 (the
  survivor: ``u_stamper1.pending_seq[22]`` stuck at 0) and 20 of 20;
* DRC: no judged marker on 706 of the die's 3,528 windows; LVS: no short,
  no open of 111,898 nets; routing: no violation;
* power 251.2 mW on the workload run at SS.

The command's notes on what it did not judge in full: DRC samples windows
and takes the SRAMs as their LEF pins; the rtl check compares only with
``scan_en`` at 0; crossings inside the partition are not seen at the top,
and the resets are listed with a reason and not verified; timing reads the
partition's Liberty views, not flat timing; power and IR take the SRAMs'
power only as their views state.

The top's checks ran in this order of completion: lock, size, structure,
design, equiv, rtl, bench, coverage, gatesim, grid, lvs, placement, mutants,
electrical, parasitics, slack, corners, crossings, macros and DRC within
2 h 12 min; then the timing audits of the two modes at SS (about an hour and a
half each, on one thread), exceptions, clocks, constrained, sdc, power, IR and
routing.

Own checks
----------

Every own check passed in the same build, with the same figures as in the
earlier build of this layout:

* flat timing: setup +16.6 ps at SS func; hold +5.9 ps at FF in both modes
  and +25.2 ps at SS in both modes;
* Gray crossings, every copy in place: worst 230.6 ps with 27.9 ps of spread
  at SS, 102.5 ps with 12.7 ps at FF (record *Gray crossings of every
  partition copy in place*);
* partition models against flat timing, on 7,528 setup and 7,512 hold pins:
  the pins to and from top registers within 1.8 ps (setup at SS) and 4.8 ps
  (hold at FF), the transmit port from 6.4 ps optimistic to 24.1 ps
  pessimistic at setup, and the lane reset pins 146.9 to 177.6 ps optimistic
  on the models (see *Roraima-SEQ integration*);
* clock targets: core skew 12.4 ps in the partition, lanes 73.6 ps with
  235.4 ps of insertion and 40.6 ps with 213.0 ps; across the hierarchy
  67.5 ps of skew and 581.0 ps of insertion at SS (limits 80, 350, 100 and
  595 ps);
* SLVT share: top 18.47%, whole design 7.24%, against 28%;
* partition utilization 58.6%, channels 11.68 to 11.82 um;
* scan shift through all 10 partition chains and all 99 top chains;
* four-state reset on the RTL and on the top's netlist: 37 outputs known
  after reset;
* elastic buffers at +100 and -100 ppm with 8 words of skew, seed 1: no
  error, fill 0 to 11 of 16, at least 22 drift words on every lane;
* every bad input of ``make checks-faults`` and ``make gatesim-faults``
  failed its check as it must (for example ``gray_sync_moved`` at a spread
  of 64.6 ps against 60 ps).

Release runs
------------

Run *release runs*, on 2026-12-25 in the build folder of this record. The
clone was first moved on to commit 8bbbea3, whose ``runs/signoff.csv`` holds
the figures that the whole runs above wrote; the commits after abd66e0
change documents and that record only, and the built files were the same
(the four SHA-256 above, computed again after both runs). The two runs ran
one after the other, each on 8 cores and with its own report folder. Their
commands and last lines::

    signoff run signoff/rseq_top.toml -j 8 --release --out build/signoff/rseq_top_release
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/rseq_port.toml -j 8 --release --out build/signoff/rseq_port_release
    SIGNOFF PASS rseq_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both reports say verdict PASS and release true, and list no check as not
run. The command was version 1.6d.

* ``rseq_top``: started at 06:49 UTC, 16,437 s (4 h 34 min). Its record
  check passed 20 of 20 items: no figure left out of the record or missing
  from the run, and 18 figures compared with those that the whole run
  wrote. Setup 0.017029 ns, hold 0.010964 ns, 59,590 synthesized cells,
  251.16 mW, 89,655 timed endpoints, 21 exceptions on 266 endpoints, the
  five bench figures, the areas, the period and the maximum delay were each
  equal to the recorded value; the wire length was 3.3961e+06 um against
  3.396e+06 as the record rounds it. DRC ended at
  3,557 s (7,911 s at ``-j 4`` in the whole run); the timing audits of the
  shift and the functional mode at SS, one thread each, ran after it, and
  the exceptions check ended at 13,544 s.
* ``rseq_port``: started at 11:23 UTC, 836 s. Its record check passed 20
  of 20 items, each of the 18 figures equal to its recorded value (setup 0.026486 ns, hold
  0.00605 ns, 14,547 synthesized cells, 4.7318 mW).

A short Python script outside the repository compared both
release reports (``report.json``) with the whole runs' reports item by item: apart from the report folder's name in a few
texts and the record check, which the whole runs wrote rather than
compared, every item's text and every note is the same. So the figures
above (IR drop 1.114% and 1.038%, clock slew 40.4 ps at TT at 16,607 pins,
worst slew 0.273 ns, coverage 99.71% and 98.89%, mutants 29 of 30 with the
same survivor and 20 of 20, no judged DRC marker on 706 windows; the
partition's IR drop, clock slew and mutants) hold for the release runs too.

What was not run
----------------

* ``make model``, the protocol models, which ``make signoff`` does not run;
  their figures in *Runs* come from their own runs.
* The elastic-buffer measurement with seeds other than 1.
