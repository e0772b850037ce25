Roraima-SEQ release 1.0
=======================

This note describes release 1.0 of Roraima-SEQ, the reliable spray sequencer
of a scale-up switch, built in ASAP7 at 1093.75 MHz (period 914.28 ps). The
release is the layout of commit 12f76e6, built again from a clean
checkout of commit abd66e0 with an empty ``build/``, and judged by the
sign-off command's whole and release runs in that build. The runs are in *Runs*, record
*Release 1.0*. Release 1.0 is commit 7fa774f, and ``make signoff`` on a
checkout of that commit rebuilds it.

State: both levels ended SIGNOFF PASS in their whole runs of that build,
and every own check passed. In the same build, with the record of commit
8bbbea3, the release runs (``signoff run ... --release``) ended SIGNOFF PASS
at ``rseq_top`` (30 checks) and at ``rseq_port`` (28 checks), with the same
figures as the whole runs (run *release runs*, record *Release 1.0*). This
is release 1.0.

What is delivered
-----------------

* The RTL of ``rseq_top`` and of the port partition ``rseq_port``
  (``rtl/``), frozen since commit 5507548, with the later changes that a
  report, a review or a failing test asked for, each named in its commit.
* The constraints of both levels in the functional and the shift mode
  (``constraints/``), with a written reason above every exception.
* The layout of both levels, built by ``make`` from the committed flow
  (``flow/``): the partition, hardened once, and the top with its eight
  copies, 20 SRAMs and the north-east quarter free.
* The hand-off views of both levels, gathered by ``make handoff``: GDS, LEF
  abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner and the
  SDC of both modes. *Roraima-SEQ integration* names the stage that writes
  each file and what the views leave out.
* The self-checking testbench (``tests/``), the protocol models
  (``model/``) and the own checks of what the sign-off command does not
  measure (``scripts/``).
* The documents: *Roraima-SEQ specification*, *Roraima-SEQ interfaces*,
  *Roraima-SEQ integration*, *Roraima-SEQ design review*, *Protocol models*
  and *Runs*.

Figures
-------

From the whole runs and own checks of the release build (*Runs*, record
*Release 1.0*). The README's table gives every target with its limit.

* ``rseq_top``: SIGNOFF PASS, 29 checks. Setup +17.0 ps at SS and hold
  +11.0 ps at FF over both modes; worst slew 0.273 ns against 0.32 ns; IR
  drop 1.11% on VDD and 1.04% on VSS against 1.4%; clock slew 40.4 ps at TT
  against 60 ps; 59,347 logic cells against 180,000; 251.2 mW on the
  workload at SS; no judged DRC marker, LVS open or short, or routing
  violation.
* ``rseq_port``: SIGNOFF PASS, 27 checks. Setup +26.5 ps and hold +6.1 ps;
  IR drop 0.24% and 0.27% against 0.6%; clock slew 47.7 ps at TT; 14,547
  cells; 4.73 mW.
* Flat timing across the hierarchy: setup +16.6 ps at SS, hold +5.9 ps at
  FF in both modes.
* Gray crossings in every copy: worst 230.6 ps, spread 27.9 ps at SS,
  against 500 ps and 60 ps.
* Elastic buffers at +100 and -100 ppm with 8 words of skew: no error, fill
  0 to 11 of 16.
* Clock targets: core skew 67.5 ps and insertion 581.0 ps across the
  hierarchy at SS, against 100 ps and 595 ps.
* Bench: ``bench_tx_util_permille`` 1000 (at least 990); NACK to header 10
  to 14 core cycles (at most 14); coverage 99.7% of lines and 98.9% of
  branches at the top, 100% at the partition; mutants 29 of 30 and 20 of
  20 at the top, 30 of 30 and 20 of 20 at the partition.

Known limitations
-----------------

Read these before you rely on the figures. Each comes from a report of the
release build or from a check's own output named here.

* The kit's SRAMs have a typical timing view only, derated by 10% either way
  at every corner, and the kit's extraction rules hold one RC corner (see
  *Roraima-SEQ integration*, section *What the views leave out*).
* The sign-off command says in its reports what it did not judge in full:
  rtl at the partition rests 96 of 21,987 compare points on
  random cycles rather than a proof; DRC ran on a sample of windows (706 of
  3,528 at the top, 36 of 90 at the partition), judged no rule that stock
  blocks break too, and took the SRAMs as their LEF pins; LVS traced metal
  and vias to the cells' pins, as the kit has no LVS deck; crossings checks
  structure only, and lists the resets as not verified; power leaves out
  glitches and counts the SRAMs only as their views state, so power and IR
  drop are estimates; top timing uses the partition's Liberty views, not
  flat timing (which ``make flat-timing`` adds).
* The partition's timing models differ from flat timing by up to 6.4 ps
  (setup) and 4.0 ps (hold) on the optimistic side at the transmit port, and
  the lane reset pins read up to 177.6 ps optimistic on the models; time the
  resets as the integration guide says (section *How far the partition's
  models hold*).
* Small margins: partition hold +6.1 ps and flat hold +5.9 ps at FF; the
  rx0 lane skew 73.6 ps against 80 ps; the clock insertion across the
  hierarchy 581.0 ps against 595 ps.
* The elastic-buffer measurement at +100 and -100 ppm ran with one seed.
* One top mutant survives: sequence bit 22 stuck at 0 in the stamper's
  pending descriptor. Sequences start at 0 after a core reset, and no bench
  run within the sign-off command's bench rules sends 2^22 cells to one
  destination, so that bit is not exercised by any test.

Open items
----------

* The surviving top mutant above.

Rebuilding every view
---------------------

From a clean checkout, with the tools that ``tools/README.rst`` names and
the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``:

* ``make handoff`` builds both levels from the RTL to GDS and writes their
  views to ``build/handoff/rseq_port/`` and ``build/handoff/rseq_top/``.
* ``make signoff`` does the same and then runs the whole sign-off of the
  partition beside the top's build, the top's whole sign-off, and every own
  check beside it. Its steps' logs are in ``build/signoff_logs/``, and the
  command's reports in ``build/signoff/rseq_port/`` and
  ``build/signoff/rseq_top/``. ``SIGNOFF_ARGS=--record`` writes the
  figures to ``runs/signoff.csv``.
* ``signoff run signoff/rseq_top.toml --release`` and ``signoff run
  signoff/rseq_port.toml --release``, one after the other and after the
  figures are in ``runs/signoff.csv``, hold the built layout to the release
  bars. At 8 cores the top's took 4 h 34 min and the partition's 14 min.
* ``make ci`` runs the landing checks in about 20 minutes.

A stage reruns only when the content of its inputs changes, so a second
``make handoff`` in the same build does nothing.
