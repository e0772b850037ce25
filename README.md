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

Both levels are **signed off** on the layout of commit 12f76e6. One `make
signoff` run from a clean checkout of commit abd66e0 with an empty `build/`
built both levels to GDS with their hand-off folders, and its whole sign-off
runs ended SIGNOFF PASS at `rseq_port` (27 checks) and at `rseq_top` (29
checks); every own check passed in the same build. Release 1.0 is **made**:
in that build, with the record of commit 8bbbea3, the release runs
(`signoff run ... --release`) ended SIGNOFF PASS at `rseq_top` (30 checks)
and at `rseq_port` (28 checks), each with its record check holding every
figure to that of its whole run. `signoff/pending` is empty.

Figures come from run *release build*: `make signoff` with
`SIGNOFF_ARGS=--record` on a clean checkout of commit abd66e0 with an empty
`build/`, on 2026-12-25. It built the layout of commit 12f76e6 again; later
commits change documents, records and check scripts only. The runs are in
*Runs* (`runs/runs.rst`, record *Release 1.0*), and the own checks are the
`make` targets listed under *Using the repository*. The release runs (run
*release runs*, same record) gave the same figures in every check.

| target | limit | measured | source |
|---|---|---|---|
| partition, every check of the command | pass | SIGNOFF PASS, 27 checks | partition whole run |
| partition, release bars | pass | SIGNOFF PASS, 28 checks | partition release run |
| partition setup, hold (all corners and modes) | 0 ps | +26.5 ps, +6.1 ps | partition whole run |
| partition IR drop at SS, VDD and VSS | 0.6% | 0.24%, 0.27% (1.53 and 1.69 mV) | partition whole run |
| partition clock slew at TT | 60 ps | 47.7 ps | partition whole run |
| partition logic cells | 42,000 (1.5 x 28,000) | 14,547 | partition whole run |
| top, every check of the command | pass | SIGNOFF PASS, 29 checks | top whole run |
| top, release bars | pass | SIGNOFF PASS, 30 checks | top release run |
| top setup at SS, hold at FF, both modes | 0 ps | +17.0 ps, +11.0 ps | top whole run |
| top slew limit at SS | 0.32 ns | 0.273 ns worst | top whole run |
| top IR drop at SS, VDD and VSS | 1.4% | 1.11%, 1.04% (7.02 and 6.54 mV) | top whole run |
| top clock slew at register clock pins, TT | 60 ps | 40.4 ps (16,607 pins) | top whole run |
| top logic cells | 180,000 (1.5 x 120,000) | 59,347 | top whole run |
| top DRC (706 of 3,528 windows), LVS, routing | no violation | none | top whole run |
| top power, workload run at SS | no limit | 251.2 mW | top whole run |
| flat setup across the hierarchy, SS func | 0 ps | +16.6 ps | `make flat-timing` |
| flat hold, FF func and shift, SS func and shift | 0 ps | +5.9 ps, +5.9 ps, +25.2 ps | `make flat-timing` |
| Gray crossings, SS and FF, every copy in place | 500 ps, 60 ps spread | 230.6 ps, 27.9 ps spread at SS; 102.5 ps, 12.7 ps at FF | `make gray-crossings` |
| core skew in a partition | 80 ps | 12.4 ps | `make clock-targets` |
| lane skew, insertion from the pin | 80 ps, 350 ps | 73.6 ps, 235.4 ps | `make clock-targets` |
| core skew, insertion across the hierarchy at SS | 100 ps, 595 ps | 67.5 ps, 581.0 ps | `make clock-targets` |
| SLVT share of logic cells | at most 28% | top 18.5%, partition 0.2%, whole 7.2% | `make slvt-share` |
| partition utilization, routed | 58% | 58.6% | `make floorplan-targets` |
| channels between partitions | at most 12 um | 11.68 to 11.82 um | `make floorplan-targets` |
| scan shift through every chain, both levels | every chain | 10 and 99 chains pass | `make scan-shift-port scan-shift-top` |
| four-state reset, no control output unknown | none | none, RTL and netlists | `make reset-sim reset-sim-gates` |
| elastic buffers at +100 and -100 ppm, 8 words of skew | no error | 0 errors, fill 0 to 11 of 16, at least 21 drift words a lane, seeds 1 to 4 | `make eb-measure` |
| partition models against flat timing, pins between registers | none | setup within 1.8 ps, hold within 4.8 ps | `make model-accuracy` |
| `bench_tx_util_permille` | at least 990 | 1000 | bench, workload run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | bench, latency run |
| coverage, lines and branches | 90% | top 99.7% and 98.9%, partition 100% | sign-off coverage |
| mutants caught | 85% and 70% | top 97% and 100%, partition 100% and 100% | sign-off mutants |
| protocol models | no error | no error (10.7 M and 133 k states) | `make model`, outside CI and outside `make signoff` (document *Protocol models*) |

Closed: the full-size RTL, testbench and coverage; both levels' constraints
in both modes; both levels' layouts, signed off by their whole runs in one
`make signoff` from a clean checkout; the hand-off folders of both levels,
built by `make handoff` from that checkout (see *Roraima-SEQ integration*);
the Gray crossing and elastic-buffer measurements; and every own check, each
seen to fail on its bad inputs (`make checks-faults`, `make gatesim-faults`);
and release 1.0, by the release runs of both levels in that build.

Open: nothing that a check fails. One top mutant survives: the
stamper's pending descriptor with sequence bit 22 stuck at 0
(`rtl/top/stamper.sv`, line 272 in the mutant report). Sequences start at 0 after a core reset,
so a test needs 2^22 cells for one destination to reach that bit, and the
command's bench rules (twelve runs at most, all runs under 40 seconds
together, no reach into the design) leave no run that gets there; the
mutant bars pass with it (29 of 30). The known limitations are in *Roraima-SEQ
release 1.0*.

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
| *Roraima-SEQ release 1.0* (`doc/release_1.0.rst`) | what the release delivers, its figures, limitations and open items, and how to rebuild every view |
| *Roraima-SEQ specification* (`doc/spec.rst`) | data flow, delivery rules, derived sizes and margins, clocks, resets, scan, floorplan, test plan |
| *Roraima-SEQ interfaces* (`doc/interface.rst`) | ports, frame and flit formats, register map, outcomes where requests meet |
| *Roraima-SEQ integration* (`doc/integration.rst`) | views, outline, pins, clocks, power, host steps after reset |
| *Roraima-SEQ design review* (`doc/design_review.rst`) | review findings, their fixes and the runs that cover them |
| *Protocol models* (`doc/protocol_models.rst`) | the two Murphi models, what they check and found |
| *Runs* (`runs/runs.rst`) | every run with its figures, and a record of each run that decided something |
