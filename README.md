# Roraima-SEQ

Roraima-SEQ is the reliable spray sequencer of a scale-up switch. It takes
packets from two 512-bit ingress pipes, stamps each with its destination's
next sequence number, keeps a copy in a replay store of sixteen SRAM banks and
sprays the packets over eight 100 Gb/s plane ports. ACK, NACK and credit flits
come back on two receive lanes per plane, and a NACK or the replay timeout
sends a cell again on the next healthy plane. The block is built in ASAP7 at
1093.75 MHz as a top level, `rseq_top`, and one port partition, `rseq_port`,
which is hardened once and placed eight times.

![Routed rseq_top](doc/figures/rseq_top.png)

The picture shows the routed top of the layout of commit 12f76e6 (run *top
clock leaves*, see the table of runs), with the partitions along the south
edge, the replay banks in the upper west leg, the control in the lower west
leg and the telemetry quarter blocked in the north-east.
`doc/figures/rseq_port.png` shows the routed partition. `make pictures` draws
both from the final DEFs.

## Status

Release 1.0 is **made**. It is commit 7fa774f: the layout of commit 12f76e6,
signed off by one `make signoff` from a clean checkout of commit abd66e0
(27 checks at `rseq_port`, 29 at `rseq_top`, every own check passing) and by
the release runs of both levels with the record of commit 8bbbea3 (run
*release build* and *release runs*, record *Release 1.0* in *Runs*).
`make signoff` on a checkout of commit 7fa774f rebuilds it, with the same
SHA-256 of both DEFs and GDS files.

Release 1.1, a lower-power respin, is **not yet made**. Its candidate is the
layout of commit 1888ab6 (run *power candidate*, record *Power of release
1.1*). Its standard cells meet their power target (section *Power* of the
specification), the command's power table puts the top at 183.2 mW
against its goal of 213.5 mW, and the partition's whole run passes every
check but the record
check, which still holds release 1.0's figures. Still open on it:

* the clock insertion across the hierarchy, 601.8 ps at SS against 595 ps,
  at the partitions' word registers behind their new clock gate
  (`signoff/pending`, key `clock-targets`);
* the top's whole run, one `make signoff` from a clean checkout with
  `SIGNOFF_ARGS=--record`, and the release runs (`make release`), none of
  which has run on this layout; of the top's power, slack, electrical,
  clock, IR and goal checks, run alone, only the power check (21 items
  passed) and the functional mode's timing sessions had finished when this
  status was written, so the goal on the top's power has no verdict yet;
* margins that release 1.0 held and the candidate gives away in part, listed
  under *Open* below.

The table gives release 1.0's figures beside the candidate's. Release 1.0's
come from run *release build*. The candidate's come from the partition's
whole run, from the finished timing sessions of the top's checks run alone,
from the flow's power report and from the own checks, all on the layout of
commit 1888ab6 as `make handoff` built it on 2026-12-25.

| target | limit | release 1.0 | release 1.1 candidate | source |
|---|---|---|---|---|
| top power, workload run at SS | 213.5 mW (release 1.1) | 251.2 mW | 183.2 mW from the power check's table; the goal's verdict not yet out (see *Open*) | command's power check |
| standard cells, top and 8 partitions | 72.1 mW (release 1.1) | 84.8 mW (85.2 mW by the flow's report) | 68.6 mW (top 42.9 mW by the flow's report, 8 x 3.21 mW) | `make power-target` |
| partition power, workload run at SS | no limit | 4.73 mW | 3.21 mW | partition whole run |
| partition, every check of the command | pass | SIGNOFF PASS, 27 checks | 27 checks pass; record fails, as it holds release 1.0's figures | partition whole run |
| partition, release bars | pass | SIGNOFF PASS, 28 checks | not run | partition release run |
| partition setup, hold (all corners and modes) | 0 ps | +26.5 ps, +6.1 ps | +33.6 ps, +6.3 ps | partition whole run |
| partition IR drop at SS, VDD and VSS | 0.6% | 0.24%, 0.27% | 0.27%, 0.28% (1.72 and 1.77 mV) | partition whole run |
| partition clock slew at TT | 60 ps | 47.7 ps | 44.9 ps | partition whole run |
| partition logic cells | 42,000 (1.5 x 28,000) | 14,547 | 14,548 | partition whole run |
| top, every check of the command | pass | SIGNOFF PASS, 29 checks | not run as a whole | top whole run |
| top, release bars | pass | SIGNOFF PASS, 30 checks | not run | top release run |
| top setup at SS, hold at FF, both modes | 0 ps | +17.0 ps, +11.0 ps | +23.0 ps, +1.0 ps in the functional mode; shift not finished | top slack check's sessions |
| top slew limit at SS | 0.32 ns | 0.273 ns worst | 0.290 ns worst (functional session at SS) | top timing sessions |
| top IR drop at SS, VDD and VSS | 1.4% | 1.11%, 1.04% | not finished | top IR check |
| top clock slew at register clock pins, TT | 60 ps | 40.4 ps | 55.7 ps by the flow's report; the command's check not finished | top clocks check |
| flat setup across the hierarchy, SS func | 0 ps | +16.6 ps | +12.5 ps | `make flat-timing` |
| flat hold, FF func and shift, SS func and shift | 0 ps | +5.9 ps, +5.9 ps, +25.2 ps | +5.3 ps, +5.3 ps, +27.8 ps | `make flat-timing` |
| Gray crossings, SS and FF, every copy in place | 500 ps, 60 ps spread | 230.6 ps, 27.9 ps at SS; 102.5 ps, 12.7 ps at FF | 232.2 ps, 33.1 ps at SS; 103.4 ps, 9.6 ps at FF | `make gray-crossings` |
| core skew in a partition | 80 ps | 12.4 ps | 15.6 ps | `make clock-targets` |
| lane skew, insertion from the pin | 80 ps, 350 ps | 73.6 ps, 235.4 ps | 73.5 ps, 237.9 ps | `make clock-targets` |
| core skew, insertion across the hierarchy at SS | 100 ps, 595 ps | 67.5 ps, 581.0 ps | 92.8 ps, **601.8 ps (miss)** | `make clock-targets` |
| SLVT share of logic cells | at most 28% | top 18.5%, partition 0.2%, whole 7.2% | top 16.2%, partition 0.1%, whole 6.1% | `make slvt-share` |
| partition utilization, routed | 58% | 58.6% | 59.1% | `make floorplan-targets` |
| channels between partitions | at most 12 um | 11.68 to 11.82 um | 11.68 to 11.82 um | `make floorplan-targets` |
| scan shift through every chain, both levels | every chain | 10 and 99 chains pass | 10 and 99 chains pass | `make scan-shift-port scan-shift-top` |
| four-state reset, no control output unknown | none | none, RTL and netlists | none, RTL and netlists | `make reset-sim reset-sim-gates` |
| elastic buffers at +100 and -100 ppm, 8 words of skew | no error | 0 errors, fill 0 to 11 of 16, 22 drift words (seed 1) | 0 errors, fill 0 to 11 of 16, at least 21 drift words a lane, seeds 1 to 4 | `make eb-measure` |
| partition models against flat timing | within 10 ps optimistic (release 1.1) | register pins within 1.8 ps (setup) and 4.8 ps (hold); lane resets 177.6 ps optimistic | register pins within 3.0 ps; lane resets 0.2 to 0.5 ps pessimistic; transmit and scan ports up to 21.3 ps optimistic | `make model-accuracy` |
| `bench_tx_util_permille` | at least 990 | 1000 | 1000 | bench, workload run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | within 14 (the bench's latency run passes) | bench, latency run |
| coverage, lines and branches | 90% | top 99.7% and 98.9%, partition 100% | top 99.7% and 98.9%, partition 100% | sign-off coverage |
| mutants caught | 85% and 70% | top 97% and 100%, partition 100% and 100% | top 97% and 100% (the same survivor), partition 100% and 100% | sign-off mutants |
| protocol models | no error | no error (10.7 M and 133 k states) | not run; the protocol is unchanged | `make model`, outside CI and outside `make signoff` (document *Protocol models*) |

Closed: release 1.0, as above; the power breakdown of release 1.0 (record
*Power of release 1.0*); the standard-cell power target on the candidate
layout; the
lane reset pins of the partition's models, now 0.2 to 0.5 ps pessimistic
against flat timing; the elastic-buffer measurement with four seeds; and the
`make release` target.

Open on the release 1.1 candidate:

* The clock insertion across the hierarchy, 601.8 ps at SS against 595 ps,
  at the partitions' word registers behind their clock gate
  (`signoff/pending`).
* The top's whole run, `make signoff` with `SIGNOFF_ARGS=--record` from a
  clean checkout, and `make release` have not run. Until they do, the
  record checks of both levels fail, since `runs/signoff.csv` still holds
  release 1.0's figures.
* The top's hold at FF reads +1.0 ps in the command's functional session
  (the trunk's repeat stage into its trunk stage), against +11.0 ps in
  release 1.0. The routed repair keeps only 3 ps of hold margin at the top.
* The top's power goal has no verdict yet. The command's power check of
  the top passed its 21 items, and its instance table gives the top's own
  instances 54.6 mW (41.9 mW of standard cells and 12.7 mW of SRAM views,
  against 110.3 mW in release 1.0), which with the specification's 103.0
  mW for the SRAMs and the partition's 8 x 3.209 mW that the check adds
  comes to 183.2 mW against the goal of 213.5 mW (27% below release 1.0).
  The run's other checks had not finished when this was written.
* Margins given away against release 1.0: flat setup +12.5 ps (+16.6 ps),
  flat hold +5.3 ps at FF (+5.9 ps), the Gray pointers' spread 33.1 ps at
  SS (27.9 ps), the core skew across the hierarchy 92.8 ps (67.5 ps), the
  partition's core skew 15.6 ps (12.4 ps), the lane insertion 237.9 ps
  (235.4 ps), the partition's IR drop 0.27% and 0.28% (0.24% and 0.27%)
  and its utilization 59.1% (58.6%), each still within its limit.
* On the partition's models the transmit and scan ports read up to 21.3 ps
  optimistic at SS and 17.7 ps at FF against flat timing, over the 10 ps
  that release 1.1 allows. Their port budgets count from a reference
  register at the mean clock arrival, a top register on the models and a
  partition register in flat timing (*Roraima-SEQ integration*, section
  *How far the partition's models hold*).
* Neither RTL change was proved equal to release 1.0 by equivalence (see
  *Roraima-SEQ release 1.1*); the locked testbench is their test.
* One top mutant survives, as in release 1.0: the stamper's pending
  descriptor with sequence bit 22 stuck at 0 (`rtl/top/stamper.sv`, line
  272 in the mutant report). Sequences start at 0 after a core reset, so a
  test needs 2^22 cells for one destination to reach that bit, and the
  command's bench rules (twelve runs at most, all runs under 40 seconds
  together, no reach into the design) leave no run that gets there.

### RTL freeze

The RTL is frozen from commit 5507548. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks and equivalence, the partition to GDS with its hand-off views, and the early constraint checks at both levels |
| `make signoff` | both levels to GDS with their hand-off folders, the partition's whole sign-off run beside the top's build, then the top's whole run beside every own check below; a whole run passes only on SIGNOFF PASS, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` (about 5 hours, most of it the top's run) |
| `make release` | the release runs (`signoff run ... --release`) of the partition, then of the top, each in its own folder under `build/signoff/`, on a build whose figures `runs/signoff.csv` already holds; each passes only on SIGNOFF PASS (about 5 hours at 8 jobs) |
| `make port-place`, `make top-place` | one level through synthesis, floorplan, power grid, scan and placement |
| `make port-cts`, `make port-route`, `make port-final`, `make port-views` | the partition's clock tree, routing, fill and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF each written alone, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the top's clock tree, routing, routed repair on extracted wires, fill and GDS on the partition's hand-off views |
| `make top-views` | the top's hand-off views (LEF with the north-east quarter free, Liberty at SS, TT and FF each written alone, netlist, SPEF, SDC), as *Roraima-SEQ integration* lists them |
| `make handoff` | both levels' GDS and views, with SPEF at SS, TT and FF, gathered in `build/handoff/rseq_top` and `build/handoff/rseq_port` |
| `make flat-timing` | the top's netlist with the eight partition copies, parasitics read per instance, at SS and FF in both modes |
| `make gray-crossings`, `make clock-targets` | each Gray pointer bus's delay and spread, in the partition alone and in every copy at the top (the table in `build/checks/gray_crossings.csv`), and clock skew and insertion, from the routed databases |
| `make model-accuracy` | the slack through every partition pin on the partition's models against flat timing, setup at SS and hold at FF |
| `make slvt-share`, `make floorplan-targets` | SLVT share of each level and the whole, partition utilization and channel widths |
| `make scan-shift-port`, `make scan-shift-top`, `make reset-sim` | a gate-level shift through every chain of each level, and the four-state reset run |
| `make checks-faults`, `make gatesim-faults` | the bad inputs on which each own check must fail |
| `make power-target` | the standard cells of the top and eight partition copies against the specification's 72.1 mW |
| `make power-port`, `make power-top` | power of each level's own cells by group and unit, on the workload run's activity from the final netlists (`POWER_STAGE=place` at placement) |
| `make model` | the two protocol models (outside CI) |
| `make pictures` | the pictures above |

The test command is `make ci`, which `.ci/run` calls. The stages rerun when
the content of their inputs changes. `build/` holds every result and is not
committed.

The project needs the installed tools of the chip machine: the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names, with their versions and the step each one runs; OpenROAD and KLayout
for pictures and sign-off; Verilator; the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`; and the `signoff` command, which is the
project's sign-off and is configured in `signoff/`. `make model` also needs
Debian's `rumur`.

## Documents

| document | contents |
|---|---|
| *Roraima-SEQ release 1.1* (`doc/release_1.1.rst`) | the lower-power respin: what changed, what it saved, its candidate's figures and what stays open |
| *Roraima-SEQ release 1.0* (`doc/release_1.0.rst`) | what the release delivers, its figures, limitations and open items, and how to rebuild every view |
| *Roraima-SEQ specification* (`doc/spec.rst`) | data flow, delivery rules, derived sizes and margins, clocks, resets, scan, floorplan, test plan |
| *Roraima-SEQ interfaces* (`doc/interface.rst`) | ports, frame and flit formats, register map, outcomes where requests meet |
| *Roraima-SEQ integration* (`doc/integration.rst`) | views, outline, pins, clocks, power, host steps after reset |
| *Roraima-SEQ design review* (`doc/design_review.rst`) | review findings, their fixes and the runs that cover them |
| *Protocol models* (`doc/protocol_models.rst`) | the two Murphi models, what they check and found |
| *Runs* (`runs/runs.rst`) | every run with its figures, and a record of each run that decided something |
