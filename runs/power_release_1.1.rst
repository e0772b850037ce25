Power of release 1.1
====================

Release 1.1 recovers power at the causes that the record *Power of release
1.0* found. Four changes were built, each named in its commit with its
cause:

* every SRAM clocked only in cycles that access it (commit 882ea2e);
* zeros on a partition's ``pipe_*`` inputs in cycles with no word for it,
  and the partition's word register loaded only with ``pipe_valid``
  (commit cd833b6);
* a replay bank's write data zeroed unless the bank is written (commit
  38bc96b, taken back in commit a928b45);
* the trunk's repeat and trunk stages clocked only when the stage before
  holds a word (commit 17a8a7d).

The flow reaches GDS in about 20 minutes at the top and 3 in the partition,
so the four changes were laid out together and judged on the routed layout
by the flow's power report, on the same workload run, window and method as
release 1.0 (``make power-port``, ``make power-top``). No change was judged
at placement. Because the changes touch different units, the breakdown by
unit tells their savings apart.

The changes together
--------------------

Run *power changes* is the layout of commit 17a8a7d as ``make handoff``
built it. The partition's layout is the same at every later commit
of this record.

The partition, one copy (flow's report, mW):

=========================== ============ ============ =======
Unit                        release 1.0  17a8a7d      change
=========================== ============ ============ =======
pipe word register          1.050        0.221        -0.829
transmit buffer             0.814        0.385        -0.429
clock tree                  0.940        0.694        -0.246
output stage                1.040        1.037        -0.003
other units                 0.905        0.895        -0.010
total                       4.749        3.232        -1.517
=========================== ============ ============ =======

The word register now takes 10% of the cycles, and the transmit buffer's
4,096 data inputs see a new word only when one is written, so its registers'
data power fell from 0.443 to 0.159 mW.

The top's own instances (flow's report, mW):

=========================== ============ ============ =======
Unit                        release 1.0  17a8a7d      change
=========================== ============ ============ =======
SRAM views                  61.585       12.742       -48.843
pipe bus legs (8)           11.341       8.235        -3.106
pipe bus trunk              8.654        7.343        -1.311
clock tree                  7.775        8.233        +0.458
replay store data paths     6.230        6.271        +0.041
ingress stages              5.132        4.944        -0.188
other units                 8.221        8.105        -0.116
standard cells              47.353       43.131       -4.222
=========================== ============ ============ =======

* SRAM clocks: the replay banks fell from 49.26 to 7.66 mW, the descriptor
  macros from 6.17 to 2.84 mW and the sequence macros from 6.16 to 2.24
  mW, as their enables predicted. The 20 clock gates and their branches
  are in the clock tree's 0.46 mW rise.
* Pipe bus legs: legs 0, 6 and 7 fell to 0.44 to 0.57 mW from 1.08 to
  1.20 mW. Legs 2 and 5 stayed at 1.93 and 1.68 mW. The grouping gives
  them the trunk's broadcast repeaters, which reach those partitions first
  and still carry every word of both pipes.
* Trunk: its registers' clock pins fell from 3.00 to 1.80 mW. Data and
  repeater power stayed, since the trunk carries every word whatever the
  gating.
* Replay write data: the bus's repeaters fell from 5.47 to 4.57 mW, but
  the 4,096 AND gates that zeroed each bank's data added 0.72 mW of their
  own power and 0.23 mW of leakage. The unit took 6.27 mW against 6.23 mW,
  so commit a928b45 took the change back.

The standard cells of the top and eight partitions came to 43.13 +
8 x 3.23 = 69.0 mW by the flow's report, against 85.2 mW for release 1.0
by the same report and the limit of 72.1 mW.

Clock insertion
---------------

Every gate adds its own delay and branch after the point where the tree
builder hangs it, which it hangs as it would a register. Release 1.0's
latest core clock sink was a slot table's gated register at 581.0 ps from
the pin (limit 595 ps across the hierarchy). The flow's routed-repair
reports of the layouts gave (latest of the top's own sinks, which leaves the
partitions' registers out):

================================ ======== ========== ================================
Layout                           Setup ps Latest, ps Latest sink
================================ ======== ========== ================================
release 1.0                      +22.0    581.0      slot table, gated register
17a8a7d, trunk gated             +18.2    591.7      trunk stage register
trunk in eight slices a stage    -102.0   623 (tree) trunk stage register
no trunk gate, gates unmoved     +33.5    589.6      replay bank clock pin
memory gates one level up        +26.5    593.0      slot table, gated register
memory gates at their pins       +6.4     591.4      trunk register
as above, 25 ps repair margin    +27.7    591.4      trunk register
candidate, 40 ps repair margin   +41.2    591.4      trunk register
================================ ======== ========== ================================

Setup is the flow's worst at SS after the routed repair, or at global route
where the run stopped. The rows without a commit were built from a working
copy with one flow change over the row above, which the text names; their
later commits hold the same settings with reworded comments.

* With one gate over each stage and pipe (commit 17a8a7d, and again on the
  later views at 642 ps after the tree) the trunk's 589 registers came
  last, and eight gates a stage did not help, so commit 93f1923 took the
  trunk's gates back.
* The replay banks' clock pins then came last, 80 ps after their gates,
  whose leaves also broke the clock slew limit at TT (69.6 ps at a gate's
  clock pin, limit 60 ps). Hanging the 20 memory gates one level nearer the
  root took the banks out of the lead, but the longer leaf wires raised
  that slew to 84.3 ps at 8 pins, and the step was dropped.
* With each memory gate at its macro's clock pin (commit eb77a35) the worst
  clock pin slew is 55.7 ps and no gate comes last. A larger gate (ICGx4)
  at the pin was tried too: its clock pin's load slowed the leaves to 72.6
  ps after the tree and the banks to 632 ps, so it was dropped.
* The routed repair then stopped at +6.4 ps, and at a margin of 25 ps
  (commit 58ae27c) reached +27.7 ps, but flat timing across the hierarchy
  read the ``inN_first`` paths into the ingress entries at -2.3 ps, about
  30 ps worse than the flow, since its port budgets count from the mean
  arrival of every register, the partitions' included. At 40 ps (commit
  1888ab6) flat timing reads +12.5 ps.

The hierarchy's latest sink is not the top's own, though. ``make
clock-targets`` reads 601.8 ps at SS at ``u_port4/word_data[71]``, a
partition word register behind its new clock gate, against 595 ps. Inside
the partition those registers come 15.6 ps after the earliest (226.9 ps
against 211.3 ps). This miss stands in ``signoff/pending``. A trial that
hung that gate one level nearer the root in the partition's tree (not
committed) took the word registers back among the partition's other sinks
(latest 223.2 ps, at the transmit buffer), but the hierarchy's latest sink
was then a top register, a return repeater of the pipe bus, at 601.2 ps, so
the top's tree as a whole stands later than in release 1.0 and needs work
of its own.

The candidate
-------------

Run *power candidate* is the layout of commit 1888ab6 as ``make handoff``
built it. Its settings are that commit's, though one comment line of the
top's settings was reworded after the build, and the partition came from an
earlier build of the same partition files. The flow's power report on the same workload
run, window and method as release 1.0's (mW):

=========================== ============ ============ =======
Unit                        release 1.0  1888ab6      change
=========================== ============ ============ =======
SRAM views                  61.585       12.688       -48.897
pipe bus legs (8)           11.341       8.240        -3.101
pipe bus trunk              8.654        8.641        -0.013
clock tree                  7.775        7.397        -0.378
replay store data paths     6.230        6.175        -0.055
ingress stages              5.132        4.685        -0.447
slot tables                 2.536        2.372        -0.164
other units                 5.685        5.430        -0.255
top, standard cells         47.353       42.940       -4.413
partition, one copy         4.749        3.242        -1.507
=========================== ============ ============ =======

By group the top's standard cells take 16.01 mW in the clock network, 3.46
mW in registers, 2.52 mW in combinational cells, 19.49 mW in repeaters and
1.46 mW of leakage at SS. The SRAM views take 7.60 mW in the replay store,
2.84 mW in the descriptors and 2.24 mW in the sequence table.

``make power-target`` on this build, with the partition's power_mw of its
whole run::

    PASS  standard cells 68.612 mW against 72.1 mW (top 42.940 mW, 8 x partition 3.2090 mW)

The command's power, slack, electrical, clock, IR and goal checks of the
top, run alone at 5 jobs, had first finished the timing sessions of the
functional mode, which read (from their tables)::

    SS max setup  0.022996  u_port7/pipe_data[330] <- u_pipe_bus.trunk_word[330]$_DFF_P_/QN
    FF min hold   0.001042  u_pipe_bus.trunk_word[1093]$_DFF_P_/D <- u_pipe_bus.repeat_word_n[1093]$_DFF_P_/QN

and later its power check passed its 21 items (6,161 s into the run). Its
instance table gives the top's own instances 54.574 mW (41.889 mW of
standard cells, 12.685 mW of SRAM views, the partitions 0), against
110.301 mW in release 1.0. The check adds the specification's 103.0 mW for
the SRAMs and the partition's 3.209 mW a copy, which gives 183.2 mW
against the goal of 213.5 mW. The goal's own verdict, and those of the
slack, electrical, clock and IR checks, had not come out when this record
was written.

What was not checked
--------------------

* The top's whole run, ``make signoff`` from a clean checkout and the release
  runs did not run on the candidate. Its top checks ran alone (power, slack,
  electrical, clocks, IR and goals), and bench, coverage and mutants on its
  RTL.
* The layout of commit 17a8a7d had the command's bench, coverage and mutants
  at the top and the partition's whole run, but no timing sign-off at the
  top.
* Equivalence between release 1.0's RTL and the new one. A proof of one SRAM
  wrapper with the macro's behavioural model in both designs and the gates
  read as enables ended without an answer after its 575 s budget (exit 2).
  The operand isolation changes register contents that nothing reads, which
  equivalence cannot accept. The locked testbench is the test of both.
* Glitch power, which neither the command's report nor the flow's counts,
  and the activity of another seed.
