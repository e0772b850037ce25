# Roraima-SEQ

Roraima-SEQ is the reliable spray sequencer of a scale-up switch. It takes
packets from two 512-bit ingress pipes, stamps each with its destination's
next sequence number, keeps a copy in a replay store of sixteen SRAM banks and
sprays the packets over eight 100 Gb/s plane ports. ACK, NACK and credit flits
come back on two receive lanes per plane, and a NACK or the replay timeout
sends a cell again on the next healthy plane. The block is built in ASAP7 at
1093.75 MHz as a top level, `rseq_top`, and one port partition, `rseq_port`,
which is hardened once and placed eight times.

![Placed rseq_top](doc/figures/rseq_top_place.png)

The picture shows the placed top of run *top fixed RTL* (see the table of
runs), with the partitions along the south edge, the replay banks in the upper
west leg and the telemetry quarter blocked in the north-east. It is made by
`make top-picture` from the placed DEF.

## Status

The design is at the trial netlist. Both levels are synthesized at full size
and placed on the designed floorplan with their scan chains stitched, and the
partition is also routed to GDS and has been through one whole sign-off run.
The top has no clock tree or routing yet, so the design is **not signed off**.
Every miss stands in `signoff/pending`.

The figures below come from the build of commit 114a72f, except where a run
names another commit; the runs are in *Runs* (`runs/runs.rst`).

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, partition placed | 0 ps | +45.5 ps | CI placement, 114a72f |
| `core_clk` setup at SS, top placed | within 5% of the period (45.7 ps) before the tree | -10.5 ps | top fixed RTL, 114a72f |
| setup at SS, partition routed (sign-off) | 0 ps | +56.1 ps | port lane hold, 44bb8c7 |
| hold at SS and FF, partition routed (sign-off) | 0 ps | +18.5 ps, +6.2 ps | port lane hold, 44bb8c7 |
| partition clock skew (sign-off) | 80 ps | 84.8 ps, **missed** (lane trees) | port lane hold, 44bb8c7 |
| partition clock insertion (sign-off) | 595 ps core, 350 ps lanes | 202 ps | port lane hold, 44bb8c7 |
| static IR drop, partition | 0.6% | 0.37% | port lane hold, 44bb8c7 |
| partition utilization | 58% routed | 61.8% routed, **missed** (port and hold buffers) | port lane hold, 44bb8c7 |
| partition DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS clean, 0 router violations | port lane hold, 44bb8c7 |
| SLVT share of cells | at most 28% | top 21.7% placed, partition 0.35% placed | 114a72f |
| scan chains | about 1,000 flip-flops | top 917 or 918, partition core 1,074 | 114a72f |
| synthesized cells | 54,000 top, 72,000 partition | 53,817 top (planned 18,000), 13,945 partition (planned 24,000) | 114a72f |
| `bench_tx_util_permille` | at least 990 | 1000 | bench, workload run |
| `bench_eb_errors` | 0 | 0 | bench, ppm run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | bench, latency run |
| mutants caught | 85% and 70% | top 90% and 95%, partition 97% and 90% | sign-off mutants, 4a7832a |
| protocol models | no error | no error (10.7 M and 133 k states) | `make model` |
| Gray crossings | 500 ps, 60 ps spread | bounded at 500 ps in the constraints; delay and spread not measured | |
| top clock skew and insertion | 100 ps across levels, 595 ps | not measured (no tree) | |
| static IR drop, top | 1.4% | not measured | |

Closed: the specification, interface and review documents, the protocol
models, the full-size RTL, the testbench with its twelve runs, the constraints
of both modes at both levels, the flow through placement at both levels, and
the partition's clock tree, routing, GDS and hand-off views. Open: the top's
clock tree, routing and GDS, the whole sign-off of the top, coverage and gate
simulation at the top, the partition's lane-tree skew and routed utilization,
the own checks that read a routed database (Gray crossings, skew across
levels, flat timing, scan shift and the four-state reset simulation), and the
rtl check of the partition, which the sign-off command cannot read (a `tool:`
row in `signoff/pending`).

One weakness is known and not yet reproduced: in one intermediate bench run a
cell whose resend waited behind a long flood of NACK reads was not resent
again by the replay timeout. The committed bench passes, and the case is still
to be settled in the RTL.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and mutants at both levels, the partition flow through placement with its checks and equivalence, and the early constraint checks at both levels |
| `make port-place`, `make top-place` | one level through synthesis, floorplan, power grid, scan and placement |
| `make port-cts`, `make port-route`, `make port-final`, `make port-views` | the partition's clock tree, routing, fill and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `signoff run signoff/rseq_port.toml` | the partition's whole sign-off, after `make port-final` |
| `make model` | the two protocol models (outside CI) |
| `make top-picture` | the picture above |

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
