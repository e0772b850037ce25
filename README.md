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

The picture shows the routed top of commit 614356d (run *top views with
wires*, see the table of runs), with the partitions along the south edge,
the replay banks in the upper west leg, the control in the lower west leg and
the telemetry quarter blocked in the north-east. `doc/figures/rseq_port.png`
shows the routed partition. `make pictures` draws both from the final DEFs.

## Status

Both levels are routed to GDS from the committed flow, and each has had a
whole run of the sign-off command on the layout of commit 614356d. The
design is **not signed off**. The partition's run ends OPEN: 25 checks pass
and the rtl check, which the command cannot read for this RTL, stands in a
`tool:` row. The top's run ends SIGNOFF FAIL: 23 checks pass, and it misses on
IR drop, slew, clock slew and one setup path. Its size and levels rows are
open, the second because the partition's run is OPEN on its tool row. Every miss
stands in `signoff/pending` with its figure.

Figures come from the layout of commit 614356d, which later commits leave
unchanged (they add the top's hand-off views and documents), and from the
sign-off configuration of that commit, except where a row names another
source. The runs are in *Runs* (`runs/runs.rst`), and the own checks are the
`make` targets listed under *Using the repository*.

| target | limit | measured | source |
|---|---|---|---|
| partition setup, hold (all corners and modes) | 0 ps | +62.1 ps, +4.9 ps | partition whole run |
| partition routing, DRC, LVS, IR, power, equivalence, crossings, clocks, constraints | clean | pass | partition whole run |
| top setup at SS, func | 0 ps | -8.7 ps, **missed** (17 endpoints, `p7_tx_ready` into `u_port7`) | top whole run |
| top hold at FF, both modes | 0 ps | +8.5 ps | top whole run |
| top slew limit | 0.32 ns | 64 pins over at SS (0.4375 ns worst), **missed** | top whole run |
| top IR drop at SS, VDD and VSS | 1.4% | 3.53% and 2.00%, **missed** | top whole run |
| top LVS, grid, placement, power, parasitics, corners, equivalence, rtl, crossings, gate simulation, bench, coverage, mutants | clean | pass | top whole run |
| top DRC (deck on a sample of windows) | no judged marker | pass | top whole run |
| top SDC, constrained, exceptions, macros | clean | pass | top whole run |
| top clock slew at register clock pins, TT | 60 ps | 96.8 ps, 254 of 16,607 pins over, **missed** | top whole run |
| top routing check | clean | pass | top whole run |
| flat setup across the hierarchy, SS func | 0 ps | -17.9 ps, **missed** (`tx_ready` inputs into the partitions) | `make flat-timing` |
| flat hold across the hierarchy, FF func | 0 ps | +4.9 ps | `make flat-timing` |
| flat hold in the shift mode, SS and FF | 0 ps | +17.1 ps, +0.9 ps | `make flat-timing` |
| Gray crossings, SS and FF, every copy in place | 500 ps, 60 ps spread | 212.0 ps, 28.3 ps spread | `make gray-crossings` |
| partition models against flat timing, pins between registers | none | setup at SS within 1.8 ps, hold at FF within 5.8 ps | `make model-accuracy` |
| core skew in a partition | 80 ps | 16.0 ps | `make clock-targets` |
| lane skew, insertion from the pin | 80 ps, 350 ps | 68.5 ps, 239.2 ps | `make clock-targets` |
| core skew, insertion across the hierarchy at SS | 100 ps, 595 ps | 68.3 ps, 549.1 ps | `make clock-targets` |
| SLVT share of logic cells | at most 28% | top 21.2%, partition 0.4%, whole 8.3% | `make slvt-share` |
| partition utilization, routed | 58% | 57.7% | `make floorplan-targets` |
| channels between partitions | at most 12 um | 11.68 to 11.82 um | `make floorplan-targets` |
| scan shift through every chain, both levels | every chain | 10 and 99 chains pass | `make scan-shift-port scan-shift-top` |
| four-state reset, no control output unknown | none | none at either level, RTL and netlists | `make reset-sim reset-sim-gates` |
| logic cells at the top | 54,000 (1.5 x 36,000) | 58,983, **missed** | top whole run |
| `bench_tx_util_permille` | at least 990 | 1000 | bench, workload run |
| `bench_eb_errors` | 0 | 0 | bench, ppm run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | bench, latency run |
| coverage, lines and branches | 90% | top 99.7% and 98.9%, partition 100% | sign-off coverage, in CI |
| mutants caught | 85% and 70% | top 90% and 100%, partition 97% and 95% | sign-off mutants |
| protocol models | no error | no error (10.7 M and 133 k states) | `make model` |

Closed: the full-size RTL and its freeze, the testbench and coverage (in CI),
both levels' constraints in both modes, the partition to GDS with its
hand-off views, the top to GDS on those views with a clean detailed route and
its own hand-off views, the own checks in `make signoff`, each seen to fail
on its bad inputs (`make checks-faults`, `make gatesim-faults`), and the
clock targets across the hierarchy, which the partition's views now meet
since they carry their internal wires (*Runs*, record *Partition views with
their wires*).

Open: the top's IR drop, slew, clock slew and the setup of the transmit
ready inputs, which flat timing also shows; the top's cell count; and the partition's rtl check (`tool:`).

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
| `make handoff` | both levels' GDS and views, with SPEF at SS, TT and FF, gathered in `build/handoff/rseq_top` and `build/handoff/rseq_port` |
| `make flat-timing` | the top's netlist with the eight partition copies, parasitics read per instance, at SS and FF in both modes |
| `make gray-crossings`, `make clock-targets` | each Gray pointer bus's delay and spread, in the partition alone and in every copy at the top (the table in `build/checks/gray_crossings.csv`), and clock skew and insertion, from the routed databases |
| `make model-accuracy` | the slack through every partition pin on the partition's models against flat timing, setup at SS and hold at FF |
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
