Runs
====

The runs up to the partition's first route stop at detailed placement, so
their routing overflow and DRC counts are not measured (marked "not routed").
Their slack is at the slow corner (SS) with ideal clocks and placement-estimated wires; WNS and TNS are within
``core_clk``, where the paths that limit the clock run, and hold is the worst
hold slack before any hold repair. Area is the standard cell area over the
core, taps included. The commit is the flow's; the RTL of each run is named
in its record.

============================ ========= ======= ======= ====== ========== ====== ===================== =======
Run                          Stage     WNS ps  TNS ps  Hold   Overflow   DRC    Area um2 (util)       Commit
============================ ========= ======= ======= ====== ========== ====== ===================== =======
`port 92x95`_                place     +55.0   0       -5.4   not routed n/r    3,512 / 8,317 (42.2%) 5d5226e
`port 92x75`_                place     +44.3   0       -5.5   not routed n/r    3,502 / 6,522 (53.7%) 5d5226e
`top first`_                 place     +0.8    0       -5.0   not routed n/r    16,169 (33.5%)        5d5226e
`top second RTL`_            place     -6.4    -10.8   -5.0   not routed n/r    13,910 (32.9%)        af594a9
`synthesis margin`_ (port)   place     +55.3   0       -5.4   not routed n/r    3,503 / 6,522 (53.7%) 8646876
`synthesis margin`_ (top)    place     +5.3    0       -4.9   not routed n/r    13,964 (32.9%)        8646876
`top third RTL`_             place     -47.5   -168.9  -4.9   not routed n/r    13,975 (32.9%)        af594a9
`port fences`_               place     +52.8   0       -5.5   not routed n/r    3,509 / 6,522 (53.8%) see record
`top fences`_ (none)         place     -17.6   -17.6   -5.0   not routed n/r    13,040 (32.6%)        see record
`top fences`_ (register      place     -244.3  -10,231 -5.0   not routed n/r    13,647 (32.8%)        see record
block)
`top fences`_ (block and     place     -163.4  -9,042  -5.0   not routed n/r    13,417 (32.7%)        see record
control)
`top fences`_ (register      place     -28.0   -145.1  -5.0   not routed n/r    13,248 (32.7%)        see record
port)
`top 18 chains`_             place     -50.8   -270.8  -5.0   not routed n/r    13,022 (32.6%)        91b46bf
`top reset fence`_           place     +15.8   0       -5.0   not routed n/r    13,149 (32.7%)        5a3f294
`top fixed RTL`_             place     -10.5   -46.1   -4.9   not routed n/r    13,066 (32.6%)        114a72f
`port first route`_ (tree)   cts       -73.3   -292.7  -218.0 not routed n/r    3,722 / 6,522 (57.5%) bddab38
`port first route`_ (global) groute    -72.8   -291.2  -222.2 0          n/r    3,722 / 6,522 (57.5%) bddab38
`port first route`_          sign-off  -52.6   -209.5  -213.2 0          0      3,722 / 6,522 (57.5%) bddab38
`port lane hold`_ (tree)     cts       +49.3   0       -7.1   not routed n/r    3,975 / 6,522 (61.4%) 44bb8c7
`port lane hold`_ (global)   groute    +46.5   0       +18.2  0          n/r    4,005 / 6,522 (61.8%) 44bb8c7
`port lane hold`_            sign-off  +56.1   0       +18.5  0          0      4,005 / 6,522 (61.8%) 44bb8c7
`port 92x81`_ (global)       groute    +53.6   0       +6.3   0          n/r    3,530 / 7,080 (49.9%) 8837c5b
`port 92x81`_                sign-off  +66.7   0       +5.5   0          0      4,022 / 7,080 (56.8%) 87927ee
`top first tree`_            cts       -247.8  n/m     -136.2 not routed n/r    n/m                   see record
`top gate copies`_           cts       -38.5   -427.2  -15.7  not routed n/r    n/m                   see record
`top entry enables`_         cts       -22.5   -22.5   +6.3   not routed n/r    n/m                   e0e0e03
`top port rows`_ (tree)      cts       +6.5    0       -6.5   not routed n/r    n/m                   e0e0e03
`top port rows`_ (global)    groute    -452.6  -403112 +6.1   1,623      n/r    n/m                   e0e0e03
`top trunk fence`_           cts       +2.0    0       +7.7   GRT-0116   n/r    13,756 (34.1%)        see record
`top channel rows`_          groute    +3.5    0       +6.6   0          215    n/m                   87927ee
`top west pins`_             groute    +1.9    0       +10.5  0          0      n/m                   9c7edb4
`top shift clock`_           groute    +15.5   0       +10.9  0          6      n/m                   5507548
`top core inset`_            groute    +14.4   0       +10.9  0          0      n/m                   see record
`top shared shift pins`_     groute    +7.3    0       +5.3   0          0      n/m                   a8809bb
`top shared shift pins`_     sign-off  -10.8   -26.0   -12.1  0          n/m    n/m                   a8809bb
`top routed repair`_         eco       +2.2    0       +3.7   0          0      n/m                   e1e56f7
`port scan_clk core`_        route     +51.0   0       +5.6   0          0      n/m                   33cb71a
`port scan_clk core`_        sign-off  +62.1   0       +4.9   0          0      4,055 / 7,080 (57.3%) 614356d
`top views with wires`_      cts       +1.7    0       +5.1   not routed n/r    n/m                   614356d
`top views with wires`_      groute    +0.3    0       +5.3   0          n/r    n/m                   614356d
`top views with wires`_      eco       +5.4    0       +5.3   0          0      n/m                   614356d
`top views with wires`_      sign-off  -8.7    -57.1   +8.5   n/m        0      n/m                   614356d
`top grid and scan enable`_  eco       +2.4    0       +1.8   0          0      n/m                   5b027a2
`top grid and scan enable`_  sign-off  n/m     n/m     -9.1   n/m        n/m    n/m                   5b027a2
`top clock leaves`_ (slew    groute    -207.6  -1504.0 +3.2   0          n/r    n/m                   see record
target 40 ps)
`top clock leaves`_          eco       +1.3    0       -5.0   0          0      n/m                   a5c0ed8
`top clock leaves`_ (output  eco       +13.7   0       +9.3   0          0      n/m                   9839e4e
stage)
`top clock leaves`_          eco       +22.0   0       +4.3   0          0      n/m                   12f76e6
`top clock leaves`_          sign-off  +17.0   0       +11.0  n/m        n/m    n/m                   12f76e6
`port output stage`_         sign-off  +26.5   0       +6.1   0          0      4,117 / 7,080 (58.1%) 12f76e6
`release build`_ (port)      sign-off  +26.5   0       +6.1   0          0      4,117 / 7,080 (58.1%) abd66e0
`release build`_ (top)       sign-off  +17.0   0       +11.0  0          0      n/m                   abd66e0
`release runs`_ (top)        release   +17.0   0       +11.0  0          0      n/m                   8bbbea3
`release runs`_ (port)       release   +26.5   0       +6.1   0          0      4,117 / 7,080 (58.1%) 8bbbea3
`power changes`_ (top)       eco       +18.2   0       +11.1  0          0      n/m                   17a8a7d
`power changes`_ (port)      sign-off  +24.3   0       +5.8   0          0      4,119 / 7,080 (58.2%) 17a8a7d
`power trunk slices`_        groute    -102.0  n/m     n/m    n/m        n/r    n/m                   see record
`power memory gates`_ (no    eco       +33.5   0       +3.2   0          0      n/m                   see record
move)
`power memory gates`_ (one   eco       +26.5   0       +3.8   0          0      n/m                   see record
level up)
`power memory gates`_ (at    eco       +6.4    0       +5.0   0          0      n/m                   see record
pins)
`power memory gates`_ (25 ps eco       +27.7   0       +5.1   0          0      n/m                   see record
margin)
`power candidate`_ (top)     eco       +41.2   0       +5.3   0          0      n/m                   1888ab6
`power candidate`_ (port)    sign-off  +33.6   0       +6.3   0          0      4,156 / 7,080 (58.7%) 1888ab6
`model reset pins`_ (top)    eco       +23.7   0       +9.8   0          0      n/m                   478dc53
`port delay cells`_          route     +18.9   0       +8.0   0          0      n/m                   db4cf13
`port delay cells`_          sign-off  +23.9   0       +7.1   0          n/m    4,013 / 7,080 (56.7%) db4cf13
`rtl repairs`_ (port)        sign-off  +51.4   0       +6.6   0          0      4,010 / 7,080 (56.6%) b5e3540
`rtl repairs`_ (top)         eco       +34.7   0       +11.2  0          0      n/m                   b5e3540
`repairs sign-off`_ (port)   sign-off  +51.4   0       +6.6   0          0      4,010 / 7,080 (56.6%) 0bda442
`repairs sign-off`_ (top)    sign-off  +25.1   0       +9.8   n/m        0      n/m                   0bda442
`repairs release`_ (port)    release   +51.4   0       +6.6   0          0      4,010 / 7,080 (56.6%) 574c505
`clock repair`_ (top)        eco       +37.1   0       +11.2  0          0      n/m                   c1a1711
`clock sign-off`_ (port)     sign-off  +51.4   0       +6.6   0          0      4,010 / 7,080 (56.6%) c1a1711
`clock sign-off`_ (top)      sign-off  +27.4   0       +10.3  n/m        0      n/m                   c1a1711
============================ ========= ======= ======= ====== ========== ====== ===================== =======

The partition's routed rows time both modes at SS with propagated clocks: the
tree and global-route rows by the flow's estimates and the sign-off row by
extraction. In the first route's sign-off row WNS and TNS are those of the
recovery check from the core reset and hold is that of the lane inputs. In the
lane hold rows hold is the worst of every path, and the tree row's hold is
after repair. Their DRC count is the detailed
router's.

In the partition's *port scan_clk core* rows hold is the worst of both modes
at FF. In the top's sign-off rows the DRC count is that of the deck's judged
rules on its sample of windows. The sign-off rows of commits 5b027a2 and
12f76e6 come from runs of the slack, slew, clock and IR checks alone, which
judge no DRC; the first was stopped before it judged setup. The *release
build* rows are the whole runs of ``make signoff`` on a clean checkout of
commit abd66e0, which built the layout of commit 12f76e6 again. The
*release runs* rows are the ``--release`` runs of both levels in that build,
with the record of commit 8bbbea3. The *model reset pins* row is the top's
routed repair on the partition views whose reset checks are raised, which
changed the top's layout from its clock tree on.

The top's utilization counts cells and macros over its core (352,661 um2),
with the partitions as macros. In the top's routed rows hold is the worst of
both modes at FF after repair, the overflow is the count of gcell edges over
their tracks (edges over the adjusted capacity only are not counted), and "n/m"
marks a figure that the run did not record. The global-route rows are the
flow's estimates from the extraction rules.

The bench measurement below runs outside CI, with ``make eb-measure``. Its
fill is the highest number of words in any of the 16 elastic buffers, and the
read and write sides are the levels that the deskew and the full flag compare,
each given against its limit. Drift is the fewest PAD words sent on a lane.

===================== ==== ====== ======== ========= ========== ===== ===== =======
Run                   Seed Errors Fill max Read side Write side Drift Time  Commit
===================== ==== ====== ======== ========= ========== ===== ===== =======
`elastic buffer ppm`_ 1    0      11 / 16  10 / 12   12 / 16    22    110 s 9592da3
`elastic buffer ppm`_ 1-4  0      11 / 16  10 / 12   12 / 16    21    327 s 7fa774f
`elastic buffer ppm`_ 1-4  0      11 / 16  10 / 12   12 / 16    21    278 s 1888ab6
===================== ==== ====== ======== ========= ========== ===== ===== =======

The power runs below take the workload run's activity on the final
netlists (``make power-port``, ``make power-top``). The flow's figure is the
level's own instances in the flow's report, and the command's is the same
instances in the power check's table ("n/m" where it did not run or finish).
Std is the command's figure for the partition and the flow's standard cells
at the top, the two parts of the standard-cell target.

===================== ========= ========= =========== =========== ======== =======
Run                   Level     Stage     Flow mW     Command mW  Std mW   Commit
===================== ========= ========= =========== =========== ======== =======
`power release 1.0`_  partition final     4.749       4.732       4.732    7fa774f
`power release 1.0`_  top       final     108.938     110.301     47.353   7fa774f
`power changes`_      partition final     3.232       3.199       3.199    17a8a7d
`power changes`_      top       final     55.873      n/m         43.131   17a8a7d
`power candidate`_    partition final     3.242       3.209       3.209    1888ab6
`power candidate`_    top       final     55.628      54.574      42.940   1888ab6
===================== ========= ========= =========== =========== ======== =======

.. _power release 1.0: power_release_1.0.rst
.. _power changes: power_release_1.1.rst
.. _power trunk slices: power_release_1.1.rst
.. _power memory gates: power_release_1.1.rst
.. _power candidate: power_release_1.1.rst
.. _port 92x95: port_resize.rst
.. _port 92x75: port_resize.rst
.. _top first: top_first_placement.rst
.. _top second RTL: top_first_placement.rst
.. _synthesis margin: synthesis_margin.rst
.. _top third RTL: top_first_placement.rst
.. _port fences: port_resize.rst
.. _top fences: top_fences.rst
.. _top 18 chains: top_chains_and_reset.rst
.. _top reset fence: top_chains_and_reset.rst
.. _top fixed RTL: top_chains_and_reset.rst
.. _port first route: port_first_route.rst
.. _port lane hold: port_lane_hold.rst
.. _port 92x81: port_resize.rst
.. _top first tree: top_clock_tree.rst
.. _top gate copies: top_clock_tree.rst
.. _top entry enables: top_clock_tree.rst
.. _top port rows: top_clock_tree.rst
.. _top trunk fence: top_clock_tree.rst
.. _top channel rows: top_clock_tree.rst
.. _top west pins: top_clock_tree.rst
.. _top shift clock: top_clock_tree.rst
.. _top core inset: top_clock_tree.rst
.. _top shared shift pins: top_clock_tree.rst
.. _top routed repair: top_clock_tree.rst
.. _port scan_clk core: partition_views.rst
.. _top views with wires: partition_views.rst
.. _top grid and scan enable: top_closure.rst
.. _top clock leaves: top_closure.rst
.. _port output stage: top_closure.rst
.. _elastic buffer ppm: elastic_buffer_ppm.rst
.. _release build: release_1.0.rst
.. _release runs: release_1.0.rst
.. _model reset pins: model_reset_pins.rst
.. _port delay cells: port_delay_cells.rst
.. _rtl repairs: rtl_repairs.rst
.. _repairs sign-off: rtl_repairs.rst
.. _repairs release: rtl_repairs.rst
.. _clock repair: clock_repair.rst
.. _clock sign-off: clock_repair.rst

``runs/signoff.csv`` holds the figures of each level's last whole sign-off
run, written by the sign-off command itself (``signoff run ... --record``);
its record check holds later runs to them.

The floorplan check was also run on two deliberately bad inputs, see
`floorplan_check_faults.rst <floorplan_check_faults.rst>`_.

The Gray crossings of every partition copy, timed in place in the flat top,
are in `gray_crossings.rst <gray_crossings.rst>`_.
