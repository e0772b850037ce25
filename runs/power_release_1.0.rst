Power of release 1.0
====================

Release 1.0 takes 251.2 mW at SS on the workload run, by the sign-off
command's power check (run *release build*). The command adds the
specification's per-macro figures (103.0 mW for the 20 SRAMs) and each
partition copy at its own run's figure (8 x 4.73 mW) to the top's own
instances (110.3 mW, of which 63.4 mW are the SRAM views). This record breaks
the standard cells down further, so that every RTL change of release 1.1 can
name its cause here.

How it was measured
-------------------

The layout is that of release 1.0, rebuilt with ``make handoff`` from a clean
checkout of commit 7fa774f. Both DEFs and GDS files have the SHA-256 of run
*release build* (``bebcc13a...`` and ``a156c275...`` at the top,
``35119572...`` and ``cb988247...`` in the partition).

``make power-port`` and ``make power-top`` (``scripts/power_report.sh``) take
the activity as follows:

* The testbench's workload run (``+test=workload``, seed 1) runs in the
  simulator, four-state and without cell delays, on the final netlists. For
  the top, the top's netlist holds the partition's netlist in all eight
  copies. For the partition, its netlist stands in ``u_port0`` of the top's
  RTL.
* ``tb/power_dump.sv`` dumps every net of the level's own netlist over the
  whole run, 0 to 8,967.5 ns (9,808 core cycles), the window that the
  command's power check uses.
* ``scripts/vcd_activity.cpp`` counts each net's toggles between 0 and 1,
  once a time step, and its time at 1. ``flow/power_report.tcl`` sets that
  density and duty on every pin of the net, on the final database at SS with
  the flow's own extraction, and reports every instance.
* ``scripts/power_breakdown.py`` groups the instances. Clock network is the
  tree's buffers, the clock gates and the clock muxes with their wires, plus
  the internal power of every register clock pin, which a second report with
  the registers' other pins at rest gives. Repeaters are the buffers and
  inverters that the flow added after synthesis outside the tree. A register
  belongs to the unit of its name, and other cells to the unit of the
  registers, macros or partition pins that they feed (to the unit of their
  driver where they feed none).

The command's own instance table (``--only power`` runs of both levels,
``power/instances.tsv``) was grouped by the same script, with the same split
of the register clock pins. In that run of the top the partitions counted
0 mW, because no whole run of the partition was there; with their
8 x 4.7318 mW it gives the 251.2 mW of the release.

Totals
------

===================================== ============ ===============
Part (mW)                             flow report  command
===================================== ============ ===============
partition, one copy                   4.749        4.732
top, standard cells                   47.353       46.942
top, SRAM views                       61.585       63.359
top, own instances                    108.938      110.301
===================================== ============ ===============

The flow's report agrees with the command's within 0.4% on the partition and
0.9% on the top's standard cells. The SRAM views read 1.8 mW lower in the
flow's report, at the clock pins' internal power.

By group (command's table; the partition's column is one copy):

=============== ===== ========= =================== =====
Group (mW)      top   partition top and 8 partitions share
=============== ===== ========= =================== =====
clock network   16.22 2.161     33.51               39.5%
registers       3.52  1.066     12.05               14.2%
combinational   4.27  0.858     11.13               13.1%
repeaters       21.33 0.563     25.84               30.5%
leakage (SS)    1.60  0.084     2.27                2.7%
total           46.94 4.732     84.80
=============== ===== ========= =================== =====

Leakage is at the slow corner (0.63 V, 100 C).

By unit
-------

The top's units (command's table, mW; the SRAM views are apart):

=========================== ======= ========= ========= ========= ======= =====
Unit                        clock   registers combin.   repeaters leakage total
=========================== ======= ========= ========= ========= ======= =====
pipe bus legs (8)           0       0         1.77      9.03      0.40    11.20
pipe bus trunk              3.00    1.76      0.47      3.25      0.12    8.59
clock tree                  7.51    0         0         0         0.09    7.59
replay store data paths     0.01    0         0.61      5.40      0.12    6.14
ingress stages              1.82    0.58      0.29      2.28      0.13    5.11
slot tables                 1.25    0.44      0.28      0.35      0.22    2.54
counters                    0.61    0.15      0.05      0.04      0.06    0.91
stamper                     0.35    0.11      0.23      0.13      0.05    0.87
spray                       0.33    0.09      0.21      0.10      0.06    0.79
cell allocation and sweep   0.25    0.09      0.14      0.06      0.10    0.62
pipe bus return repeaters   0.45    0.10      0.01      0.03      0.02    0.61
NACK arbiter                0.24    0.07      0.06      0.02      0.04    0.43
sequence table              0.09    0.06      0.10      0.09      0.02    0.36
register block              0.21    0.05      0         0.01      0.04    0.30
descriptors                 0.04    0.01      0.05      0.02      0.01    0.13
ACK queues                  0.05    0.02      0.02      0.01      0.01    0.10
other                       0.02    0         0         0.50      0.12    0.64
=========================== ======= ========= ========= ========= ======= =====

The legs run from 1.09 mW (leg 0) to 2.14 mW (leg 2). The SRAM views take
50.96 mW in the replay store, 6.21 mW in the descriptors and 6.19 mW in the
sequence table, about 3.17 mW a macro whatever its use.

The partition's units (command's table, one copy, mW):

=========================== ======= ========= ========= ========= ======= =====
Unit                        clock   registers combin.   repeaters leakage total
=========================== ======= ========= ========= ========= ======= =====
pipe word register          0.493   0.266     0         0.295     0.005   1.060
output stage                0.224   0.146     0.499     0.151     0.007   1.026
clock tree                  0.890   0         0         0         0.029   0.920
transmit buffer             0.125   0.455     0.197     0.024     0.024   0.826
gearbox and CRC             0.084   0.077     0.076     0.031     0.006   0.275
elastic buffers             0.102   0.065     0.051     0.005     0.004   0.226
lane receive                0.078   0.022     0         0.047     0.005   0.153
flit parser                 0.113   0.022     0.006     0.002     0.001   0.144
deskew                      0.033   0.011     0.028     0.007     0.002   0.081
clocks, resets and controls 0.018   0.002     0.001     0.001     0       0.022
=========================== ======= ========= ========= ========= ======= =====

The output stage's combinational power is the gearbox's beat select ahead
of the stage's registers, which the grouping gives to the registers that it
feeds.

Largest nets
------------

By switching power in the flow's report, the ten largest nets of the top
are all on the core clock's tree (``clknet_7_16__f__021409_`` 37.8 uW,
``clknet_leaf_11__021409_`` 29.8 uW, and eight more from 20.2 to 29.4 uW),
and so are those of the partition (``clknet_0_core_clk`` 13.5 uW, the two lane
capture branches 12.2 and 12.1 uW, and seven more from 6.0 to 11.1 uW). The
largest cell groups by switching power are the pipe bus legs' repeaters
(9.0 mW), the clock tree, the replay store's write-data repeaters (5.4 mW)
and the trunk's repeaters (3.2 mW).

Causes
------

The activity of the nets shows where the power goes:

* Every SRAM is clocked in every cycle, and its view charges 1.345 pJ on
  each clock edge whatever ``ce_in``. In the workload a replay bank is
  enabled in 4% to 16% of the cycles, a descriptor macro in 43% and a
  sequence macro in 33%.
* A partition that no word is for sees the word of pipe 1 on its ``pipe_*``
  inputs, so all eight legs toggle with the trunk's data, and each
  partition's word register loads it in every cycle and passes it on to the
  transmit buffer's 4,096 data inputs. ``pipe_valid`` of a partition is
  high in 10% of the cycles.
* Each pipe's write data reaches all four bank pairs of the pipe, while one
  pair at most takes it.
* The trunk's three stages are clocked in every cycle, and hold a word in
  41% of them over the run.
* The ingress entries take a register enable, because a clock gate's enable
  misses its setup there (the entries' own comment), and the slot tables'
  state registers are clocked in every cycle.

What was not checked: glitch power, which neither report counts, and the
activity of another seed. The flow's report and the command's table were
compared as totals, by group and by unit, not instance by instance at the
top.
