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

The picture shows the routed top of run *top shared shift pins* (commit
a8809bb, see the table of runs), with the partitions along the south edge,
the replay banks in the upper west leg, the control in the lower west leg and
the telemetry quarter blocked in the north-east. `doc/figures/rseq_port.png`
shows the routed partition. `make pictures` draws both from the final DEFs.

## Status

Both levels are routed to GDS from the committed flow, and each has had one
whole run of the sign-off command. The design is **not signed off**. The
partition's run ends OPEN: 25 checks pass and the rtl check, which the
command cannot read for this RTL, stands in a `tool:` row. The top's run was
made on its layout before the routed-repair stage (run *top shared shift
pins*, commit a8809bb): setup, hold and slew misses remain there, which that
stage now repairs, and the repaired layout has not been through sign-off yet.
Every miss stands in `signoff/pending` with its figure.

Figures come from the layout of commit a8809bb and the sign-off
configuration of commit 1b58ca9, except where a row names another source.
The runs are in *Runs* (`runs/runs.rst`), and the own checks are the `make`
targets listed under *Using the repository*.

| target | limit | measured | source |
|---|---|---|---|
| partition setup, hold (all corners and modes) | 0 ps | +66.7 ps, +5.5 ps | partition whole run |
| partition routing, DRC, LVS, IR, power, equivalence, crossings, clocks | clean | pass | partition whole run |
| top setup at SS | 0 ps | -10.8 ps, **missed** (3 endpoints, trunk word into `u_port0`) | top whole run |
| top hold at FF, both modes | 0 ps | -12.1 ps, **missed** (76 scan hops of the pipe bus) | top whole run |
| top slew limit | 0.32 ns | 164 pins over at SS (0.749 ns worst), **missed** | top whole run |
| top setup, hold, slew after the routed repair | as above | +2.2 ps, +3.7 ps, no pin over (flow's extraction, not sign-off) | `make top-eco` |
| top LVS, grid, placement, power, parasitics, corners, equivalence, crossings, gate simulation, coverage, mutants | clean | pass | top whole run |
| top DRC (706 of 3,528 windows) | no judged marker | pass | top whole run |
| top IR drop | 1.4% | not measured: the run's source points predate the inset core | top whole run |
| top routing, clocks, SDC checks | clean | not finished: the run was stopped when work ended | top whole run |
| flat setup across the hierarchy, SS func | 0 ps | -37.3 ps, **missed** (ingress inputs into the entry enables) | `make flat-timing` |
| flat hold across the hierarchy, FF | 0 ps | -13.5 ps, **missed** (a scan hop of the pipe bus) | `make flat-timing` |
| flat hold in the shift mode, SS | 0 ps | +20.4 ps | `make flat-timing` |
| Gray crossings, SS and FF | 500 ps, 60 ps spread | 232.7 ps, 46.0 ps spread | `make gray-crossings` |
| core skew in a partition | 80 ps | 19.0 ps | `make clock-targets` |
| lane skew, insertion from the pin | 80 ps, 350 ps | 77.0 ps, 241.3 ps | `make clock-targets` |
| core skew, insertion across the hierarchy at SS | 100 ps, 595 ps | 116.7 ps, 601.1 ps, **missed** | `make clock-targets` |
| SLVT share of logic cells | at most 28% | top 18.8%, partition 0.1%, whole 7.4% | `make slvt-share` |
| partition utilization, routed | 58% | 57.2% | `make floorplan-targets` |
| channels between partitions | at most 12 um | 11.68 to 11.82 um | `make floorplan-targets` |
| scan shift through every chain, both levels | every chain | 10 and 99 chains pass | `make scan-shift-port scan-shift-top` |
| four-state reset, no control output unknown | none | none at either level | `make reset-sim` |
| synthesized cells at the top | 54,000 (1.5 x 36,000) | 59,191, **missed** | top whole run |
| `bench_tx_util_permille` | at least 990 | 1000 | bench, workload run |
| `bench_eb_errors` | 0 | 0 | bench, ppm run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | bench, latency run |
| coverage, lines and branches | 90% | top 99.7% and 98.9%, partition 100% | sign-off coverage, in CI |
| mutants caught | 85% and 70% | top 90% and 100%, partition 97% and 95% | sign-off mutants |
| protocol models | no error | no error (10.7 M and 133 k states) | `make model` |

Closed: the full-size RTL and its freeze, the testbench and coverage (now in
CI), both levels' constraints in both modes, the partition to GDS with its
hand-off views, the top to GDS on those views with a clean detailed route,
the own checks in `make signoff`, each seen to fail on its bad inputs
(`make checks-faults`, `make gatesim-faults`), and the replay-timeout weakness
of the trial netlist: a timeout resend whose descriptor write waited behind a
NACK flood was never timed out again, which a bench case now reproduces and
the RTL fixes.

Open: the top's sign-off of the repaired layout, with its slack, slew and IR
checks, and the routing, clock and constraint checks that the stopped run had
not finished; the flat setup of the ingress inputs and the flat hold of one
scan hop, which the top's own timing on the partition's views does not show
in the same form, since flat timing takes its port reference from the
registers of both levels; the core skew and insertion across the hierarchy;
the top's cell count; and the partition's rtl check (`tool:`).

### RTL freeze

The RTL is frozen from commit 5507548. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks and equivalence, the partition to GDS with its hand-off views, and the early constraint checks at both levels |
| `make signoff` | both levels to GDS, the whole sign-off run of the partition and then of the top, and every own check below |
| `make port-place`, `make top-place` | one level through synthesis, floorplan, power grid, scan and placement |
| `make port-cts`, `make port-route`, `make port-final`, `make port-views` | the partition's clock tree, routing, fill and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF each written alone, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the top's clock tree, routing, routed repair on extracted wires, fill and GDS on the partition's hand-off views |
| `make top-views` | the top's hand-off views (LEF with the north-east quarter free, Liberty at SS, TT and FF each written alone, netlist, SPEF, SDC), as *Roraima-SEQ integration* lists them |
| `make flat-timing` | the top's netlist with the eight partition copies, parasitics read per instance, at SS and FF in both modes |
| `make gray-crossings`, `make clock-targets` | each Gray pointer bus's delay and spread, and clock skew and insertion, from the routed databases |
| `make slvt-share`, `make floorplan-targets` | SLVT share of each level and the whole, partition utilization and channel widths |
| `make scan-shift-port`, `make scan-shift-top`, `make reset-sim` | a gate-level shift through every chain of each level, and the four-state reset run |
| `make checks-faults`, `make gatesim-faults` | the bad inputs on which each own check must fail |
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
| *Roraima-SEQ specification* (`doc/spec.rst`) | data flow, delivery rules, derived sizes and margins, clocks, resets, scan, floorplan, test plan |
| *Roraima-SEQ interfaces* (`doc/interface.rst`) | ports, frame and flit formats, register map, outcomes where requests meet |
| *Roraima-SEQ integration* (`doc/integration.rst`) | views, outline, pins, clocks, power, host steps after reset |
| *Roraima-SEQ design review* (`doc/design_review.rst`) | review findings, their fixes and the runs that cover them |
| *Protocol models* (`doc/protocol_models.rst`) | the two Murphi models, what they check and found |
| *Runs* (`runs/runs.rst`) | every run with its figures, and a record of each run that decided something |
