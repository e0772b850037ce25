Top closure: IR drop, slew, clock slew and the transmit ready inputs
====================================================================

Runs *top grid and scan enable* (commit 5b027a2), *top clock leaves*
(commits a5c0ed8 and 12f76e6, the second with the partition's output stage of
commit 9839e4e) and the sign-off runs on them. The figures before come from
the whole sign-off run of the top on the layout of commit 614356d.

IR drop
-------

The whole run reported::

    drop/VDD 3.53 % (at most 1.4), 22.2 mV at the west edge, y 254 um
    drop/VSS 2.00 % (at most 1.4)

The straps were laid out alike for both rails, so the command's current map
(``ir/VDD.current.csv``) was read segment by segment. The sum of current
over the M9 segments was 6.9 A for VDD against 1.8 A for VSS, and along each
VDD strap the whole 4.6 mA of a source point ran 12 um north on M9 before it
met a via array, with no current to the south. The analysis joins the piece
of an M9 strap between two crossings to the via array above it only (the
node chain has a gap just north of each array). Each source point stood 20 um
into its 40 um square, 7 um north of a VDD crossing but only 2 um south of a
VSS crossing, so VDD paid about 14 mV more on M9 alone, which is the
difference between the two maps (VDD 14 to 22 mV over the bank field, VSS 5
to 9 mV).

The fixes, derived in *Roraima-SEQ specification*, Power grid:

* Each source point now sits on a crossing of its rail's M9 and M8 straps
  (``scripts/power_sources.py``), still one a rail in every 40 um square.
* M8 and M9 carry no signal at the top, so each rail takes a 2 um strap
  every 10 um on both, the widest that the deck allows (1.6 um every 20 um
  on M8 and every 40 um on M9 before).
* The memories' 0.096 um M4 supply stripes reached the grid only through
  the core grid's M5 straps, 5.4 um apart for each rail, and the sequence
  table's macros dropped most. A macro grid adds M5 straps every 2.7 um over
  every memory. A first try also gave that grid its own M6 straps, which the
  core grid's M7 then met at one via array over one sequence macro, and
  that macro's VDD dropped 228 mV in a trial analysis; the M6 straps were
  left to the core grid. The banks' failed M4 to M5 vias (109 on each of
  two banks) and the 53 obstructed stacks beside the sequence table are gone
  from the grid's failed-via report.

Slew
----

The whole run reported 64 pins over the 0.32 ns limit at SS, worst
``rebuffer454/A`` at 0.4375 ns, while the flow's extraction counted none.
Reading net ``net463`` in the routed database with the flow's extraction
and then with the command's SPEF gave the same wire (38 and 42 fF) and the
same slew (112 and 115 ps), so the extraction was not the cause. The net is
part of the scan enable tree, which both modes hold constant by case
analysis: the timer then gives every pin behind the first cell no slew, so
no repair saw it, while the command times the net as it switches. An INVx2
drove 12 inverters spread over 80 um.

The flow now times ``scan_en`` and ``scan_mode`` as free in its shift mode
(``flow_free_ports``, ``flow/load.tcl``), and the tree stage then mended 62
slews. The run on commit 5b027a2 still had four pins over, on the
``scan_mode`` net into the core clock mux (0.40 ns at the select), which was
freed the same way in commit 12f76e6.

Clock slew at the register clock pins
-------------------------------------

The whole run reported 96.8 ps against 60 ps at TT at 254 pins of the trunk's
registers. The flow's own reading of the same database gave 97.2 ps. The
leaf that drove ``u_pipe_bus.trunk_word[479]`` was a BUFx16f at x = 462 um
driving 54 registers at x = 403 to 417 um: the tree builder's buffers join no
fence, so legalizing had pushed it out of the trunk's fence (x 380 to 460 um)
and 25 fF of wire stood between it and its registers.

* Each leaf buffer now joins the fence of most of its sinks, at their centre,
  before legalizing (46 at the top, 111 in the partition).
* A leaf whose sinks see more than 65 ps at SS takes the next buffer size,
  and a branch net that already has the strongest buffer gives its clock
  gates leaf buffers of their own, one for each 30 um cluster. One leaf for
  all of them first left 43 fF of wire and 112 ps (run on commit a5c0ed8
  with the partition of commit 9839e4e).
* Lowering the builder's slew target from 50 to 40 ps instead moved the
  trunk registers' clock to 539 ps, and global routing missed setup by
  207.6 ps on the trunk into the partitions, so that was not kept.
* The tree, route and routed repair stages report the clock pin slew at TT
  (``reports/*_clock_slew.txt``).

Transmit ready inputs
---------------------

The whole run missed setup by 8.7 ps at SS on ``p7_tx_ready`` into
``u_port7``, and flat timing by 17.9 ps. The path spent 364 ps inside the
partition, where ``tx_ready`` fed the gearbox's beat selection, word fetch,
clock gate enable, CRC and counters, and 55 ps in three hold buffers at the
top's input.

* Inside the partition ``tx_ready`` now reaches only a two-entry output
  stage and the idle count (commit a605fb6). The header beat keeps its
  cycle: the latency run measures NACK to header at 10 to 14 core cycles.
  The partition's ``tx_*`` budgets are 465 ps, the top's 365 ps plus its port
  buffer and wire.
* The hold buffers came from the partition's model, which asked for 61 to
  66 ps of hold at the ``tx_ready`` pin: the partition's own budget counted
  from its own mean clock arrival, while the top launches the input from the
  top's mean arrival, up to 45 ps earlier than the partition's registers at
  FF. Even with three buffers the top's routed repair still missed hold there
  by 5 to 15 ps. The partition's ``tx_ready`` hold budget is now -45 ps
  (commit 9839e4e), so its hold delay sits at its own pin, and the top puts
  no hold buffer on any transmit ready input.

Flat timing
-----------

Flat timing of commit 12f76e6 at first missed shift hold at FF by 6.9 ps,
from ``port_reset_n[6]`` into ``u_port6/u_rx0_lane_reset.stage2``. The
partition's constraints declare that hold check false (the lane reset
flops are in no chain and scan_mode holds their outputs inactive), but the
flat session had left every exception that starts at a partition port to
the top, which cannot name those flops. It now carries such path exceptions
through the copy's pin (``scripts/flat_session.tcl``).

Figures
-------

Flow figures are the routed repair's by its extraction; sign-off figures are
the command's; the own checks are ``make flat-timing``, ``make
clock-targets`` and ``make gray-crossings``.

================================== ============== ============== ==============
Figure                             614356d        5b027a2        12f76e6
================================== ============== ============== ==============
flow setup SS func                 +5.4 ps        +2.4 ps        +22.0 ps
flow hold FF                       +5.3 ps        +1.8 ps        +4.3 ps
flow clock pin slew TT             not reported   59.8 ps        51.7 ps
sign-off IR drop VDD, VSS          3.53, 2.00%    not reported   1.11, 1.04%
sign-off slew pins over 0.32 ns    64             4              0 (0.273 ns)
sign-off setup SS func             -8.7 ps        n/m            +17.0 ps
sign-off hold FF func              +8.5 ps        -9.1 ps        +11.0 ps
flat setup SS func                 -17.9 ps       not run        +16.6 ps
flat hold FF func / shift          +4.9 / +0.9 ps not run        +5.9 / +5.9 ps
core skew, insertion SS            68.3, 549.1 ps not run        67.5, 581.0 ps
partition utilization              57.7%          not run        58.6%
================================== ============== ============== ==============

The run on commit 5b027a2 checked size, IR, slew, slack and clocks; it was
stopped after its slack and slew checks, before its IR and clock checks had
reported, once the layout of commit 12f76e6 was built. On commit 12f76e6 the
IR check ran alone, because the run of slack, slew, IR and clocks had not
begun its IR analysis an hour after its power check. It gave::

    drop/VDD 1.1138 % (at most 1.4), 7.02 mV at clkbuf_6_0_0__021409_ (66.042, 237.33)
    drop/VSS 1.0375 % (at most 1.4), 6.54 mV at clkbuf_6_0_0__021409_ (66.042, 237.06)

The worst drop now sits among the banks, not at the west edge or the
sequence table, and both rails agree within 0.5 mV. The clock slew check of
the command had not reported on commit 12f76e6 when this record was written.
