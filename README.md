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

The picture shows the routed top of the layout of commit c1a1711 (run
*clock repair*, see the table of runs), with the partitions along the south
edge, the replay banks in the upper west leg, the control in the lower west
leg and the telemetry quarter blocked in the north-east.
`doc/figures/rseq_port.png` shows the routed partition, the same since the
layout of commit b5e3540.
`make pictures` draws both from the final DEFs.

## Status

Release 1.0 is **made**. It is commit 7fa774f: the layout of commit 12f76e6,
signed off by one `make signoff` from a clean checkout of commit abd66e0
(27 checks at `rseq_port`, 29 at `rseq_top`, every own check passing) and by
the release runs of both levels with the record of commit 8bbbea3 (run
*release build* and *release runs*, record *Release 1.0* in *Runs*).
`make signoff` on a checkout of commit 7fa774f rebuilds it, with the same
SHA-256 of both DEFs and GDS files.

The design counts every ACK dropped at a full ACK queue in ACK_STALE,
releases one ACK a cycle per pipe at any allocation rate (one every second
cycle while the pipe's NACKs or waiting resends are compared), clears both
lanes of a plane on either lane's reset, keeps a replay timeout's mark that meets a
resend's start, starts pending resends in cyclic slot order, and drops
`inN_ready`, `pP_tx_valid` and `reg_ack` as soon as their reset asserts
(*Roraima-SEQ interfaces*, section *Requests that meet*). The
partition's hold repair uses the kit's delay cells, its flow times the scan
enable as switching in shift mode, and its utilization is judged against 58%
as a ceiling.

The layout of commit c1a1711 carries the RTL repairs, the top's routed
clock repair and its fill of decoupling cells. It went through one `make
signoff` with `SIGNOFF_ARGS=--record` and `SIGNOFF_JOBS=8` from a clean
checkout of commit c1a1711 (run *clock sign-off* in *Runs*, 2026-12-27).
Both levels are **signed off**: the partition's whole run ended SIGNOFF
PASS with 27 checks and the top's with 29, each writing its figures to
`runs/signoff.csv`; every own check passed, and every bad input of `make
checks-faults` and `make gatesim-faults` failed its check as it should.
The core clock insertion across the hierarchy is 585.3 ps at SS against
595 ps. The partition's release run passes on the same partition layout
(SIGNOFF PASS with 28 checks, run *repairs release*); the top's has not
run on this layout.

Release 1.1, a lower-power respin, is **not yet made**. Its note
(*Roraima-SEQ release 1.1*) gives this layout's figures against the release's
power limits.

The table gives release 1.0's figures beside those of the layout of commit
c1a1711 (runs *clock repair* and *clock sign-off* in *Runs*). They come from
the `make signoff` of 2026-12-27 on a clean checkout of commit c1a1711: the
partition's whole run, the top's whole run and the own checks.

| target | limit | release 1.0 | layout of commit c1a1711 | source |
|---|---|---|---|---|
| top power, workload run at SS | 213.5 mW (release 1.1) | 251.2 mW | 185.1 mW; the power check and its goal pass | top whole run |
| standard cells, top and 8 partitions | 72.1 mW (release 1.1) | 84.8 mW (85.2 mW by the flow's report) | 70.7 mW (top 45.9 mW by the flow's report, 8 x 3.097 mW) | `make power-target` |
| partition power, workload run at SS | no limit | 4.73 mW | 3.10 mW | partition whole run |
| partition, every check of the command | pass | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks, figures recorded | partition whole run |
| partition, release bars | pass | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, each recorded figure equal (run *repairs release*, on the same partition layout) | partition release run |
| partition setup, hold (all corners and modes) | 0 ps | +26.5 ps, +6.1 ps | +51.4 ps, +6.6 ps | partition whole run |
| partition IR drop at SS, VDD and VSS | 0.6% | 0.24%, 0.27% | 0.31%, 0.27% (1.96 and 1.71 mV) | partition whole run |
| partition clock slew at TT | 60 ps | 47.7 ps | 45.2 ps | partition whole run |
| partition logic cells | 42,000 (1.5 x 28,000) | 14,547 | 14,552 | partition whole run |
| top, every check of the command | pass | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks, figures recorded | top whole run |
| top, release bars | pass | SIGNOFF PASS, 30 checks | not run | top release run |
| top setup at SS, hold at FF, both modes | 0 ps | +17.0 ps, +11.0 ps | +27.4 ps, +10.3 ps | top whole run |
| top slew limit at SS | 0.32 ns | 0.273 ns worst | 0.303 ns worst | top whole run |
| top IR drop at SS, VDD and VSS | 1.4% | 1.11%, 1.04% | 0.95%, 0.60% (5.99 and 3.80 mV) | top whole run |
| top clock slew at register clock pins, TT | 60 ps | 40.4 ps | 38.4 ps at 16,660 register clock pins; core port skew 29.0 ps at SS against 45.7 ps | top whole run |
| flat setup across the hierarchy, SS func | 0 ps | +16.6 ps | +17.0 ps | `make flat-timing` |
| flat hold, FF func and shift, SS func and shift | 0 ps | +5.9 ps, +5.9 ps, +25.2 ps | +6.6 ps, +6.6 ps, +32.4 ps | `make flat-timing` |
| Gray crossings, SS and FF, every copy in place | 500 ps, 60 ps spread | 230.6 ps, 27.9 ps at SS; 102.5 ps, 12.7 ps at FF | 185.1 ps, 7.3 ps at SS; 85.9 ps, 3.3 ps at FF | `make gray-crossings` |
| core skew in a partition | 80 ps | 12.4 ps | 14.0 ps | `make clock-targets` |
| lane skew, insertion from the pin | 80 ps, 350 ps | 73.6 ps, 235.4 ps | 52.2 ps, 218.2 ps | `make clock-targets` |
| core skew, insertion across the hierarchy at SS | 100 ps, 595 ps | 67.5 ps, 581.0 ps | 86.3 ps, 585.3 ps | `make clock-targets` |
| SLVT share of logic cells | at most 28% | top 18.5%, partition 0.2%, whole 7.2% | top 21.35%, partition 0.24%, whole 8.75% | `make slvt-share` |
| partition utilization, routed | at most 58% | 58.6% | 57.1% | `make floorplan-targets` |
| channels between partitions | at most 12 um | 11.68 to 11.82 um | 11.68 to 11.82 um | `make floorplan-targets` |
| scan shift through every chain, both levels | every chain | 10 and 99 chains pass | 10 and 99 chains pass | `make scan-shift-port scan-shift-top` |
| four-state reset, no control output unknown | none | none, RTL and netlists | none, RTL and netlists | `make reset-sim`, `make reset-sim-gates` |
| elastic buffers at +100 and -100 ppm, 8 words of skew | no error | 0 errors, fill 0 to 11 of 16, 22 drift words (seed 1) | 0 errors, fill 0 to 11 of 16, at least 21 drift words a lane, seeds 1 to 4 | `make eb-measure` |
| partition models against flat timing | within 10 ps optimistic (release 1.1) | register pins within 1.8 ps (setup) and 4.8 ps (hold); lane resets 177.6 ps optimistic | register pins within 3.3 ps (setup) and 7.7 ps (hold); lane resets 0.2 to 0.5 ps pessimistic; transmit ready and scan inputs up to 17.1 ps optimistic at SS | `make model-accuracy` |
| `bench_tx_util_permille` | at least 990 | 1000 | 1000 | bench, workload run |
| one-word packets of one pipe alone, starts a cycle | 2 in 3 | not measured | 0.666 | bench, start_rate run |
| NACK to header beat | at most 14 core cycles | 10 to 14 | within 14 (the bench's latency run passes) | bench, latency run |
| coverage, lines and branches | 90% | top 99.7% and 98.9%, partition 100% | top 99.7% and 98.9%, partition 100% and 100% | sign-off coverage |
| mutants caught | 85% and 70% | top 97% and 100%, partition 100% and 100% | top 97% and 100% (the same survivor), partition 100% and 100% | sign-off mutants |
| protocol models | no error | no error (10.7 M and 133 k states) | not run; the pipeline model does not check the order of pending resends | `make model`, outside CI and outside `make signoff` (document *Protocol models*) |

Closed: release 1.0, as above; the six RTL repairs, each with its testbench
case (record *RTL repairs*); the utilization check, which takes 58% as a
ceiling, and the partition, which routes at 57.1% with the hold delay cells
and is signed off by its whole run with its figures recorded; the core
clock insertion across the hierarchy, 585.3 ps at SS against 595 ps, after
the top's routed clock repair (record *Top clock repair*); and the top,
signed off by its whole run with its figures recorded.

Open on the layout of commit c1a1711:

* The top's release run (`make release`) has not run on this layout.
* On the partition's models the transmit ready and scan inputs read up to
  17.1 ps optimistic at SS against flat timing (`u_port2/tx_ready`,
  `u_port1/scan_in[2]`), over the 10 ps that release 1.1 allows
  (*Roraima-SEQ integration*, section *How far the partition's models
  hold*).
* Margins given away against release 1.0, each still within its limit: the
  top's hold at FF +10.3 ps (+11.0 ps), the core skew across the hierarchy
  86.3 ps (67.5 ps) and its insertion 585.3 ps (581.0 ps), the partition's
  core skew 14.0 ps (12.4 ps), the partition's IR drop on VDD 0.31%
  (0.24%), the top's worst slew 0.303 ns (0.273 ns) and the top's SLVT
  share 21.35% (18.5%).
* The repairs change behaviour, so none of them is proved equal to the RTL
  before it; the testbench is their test. The command's equivalence check
  of each netlist against its RTL passes at both levels.
* Limits of the design. ACKs of one pipe from all planes together above
  the pipe's release rate are dropped at a full queue and counted; the
  interface gives that rate (*Roraima-SEQ interfaces*, section *Requests
  that meet*): one ACK a cycle, and one every second cycle while NACKs or
  waiting resends of the pipe are compared. A pending cell that no healthy
  plane can take holds back its pipe's other pending cells. A NACK's
  resend that starts just before the timeout's mark of the same cell is
  followed by a second resend about 24 cycles later, and each is counted.
* The deskew waits only for words of the lane whose ALIGN has not come. If
  one lane stays silent after a lane reset while the other delivers, which
  the 8-word skew rule excludes, the plane aligns only once that lane
  delivers words.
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
| `make signoff` | both levels to GDS with their hand-off folders, the partition's whole sign-off run beside the top's build, then the top's whole run beside every own check below; a whole run passes only on SIGNOFF PASS, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` (on the layout of commit c1a1711 the partition's run took 19 minutes and the top's 3 h 9 min) |
| `make release` | the release runs (`signoff run ... --release`) of the partition, then of the top, each in its own folder under `build/signoff/`, on a build whose figures `runs/signoff.csv` already holds; each passes only on SIGNOFF PASS (about 5 hours at 8 jobs) |
| `make port-place`, `make top-place` | one level through synthesis, floorplan, power grid, scan and placement |
| `make port-cts`, `make port-route`, `make port-final`, `make port-views` | the partition's clock tree, routing, fill and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF each written alone, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-clock`, `make top-eco`, `make top-final` | the top's clock tree, routing, routed clock repair, routed repair on extracted wires, fill with decoupling cells and GDS on the partition's hand-off views |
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
