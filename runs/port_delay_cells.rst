Partition hold delay cells
==========================

The utilization check of the routed partition now takes 58% as a ceiling.
On the layout of commit 27e8412 it reads 59.1% and fails. This run looked for
the cell area that routing adds to the placed 51.0%.

Cause
-----

Most of the growth is hold repair. After the tree the partition's inputs
need up to 161 ps of added delay: the lane capture flops against the lane
clock pin, and the word register and the transmit stage against their port
budgets. The kit's delay cells (HB1xp67 to HB4xp67) were barred with every
other fractional cell, so repair built that delay from BUFx2 and BUFx4 cells::

    [INFO RSZ-0046] Found 2426 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -160.579 | -30399.586 | u_lane_rx1.capture_data\[39\]$_DFF_P_/D
    final |       1 |    3553 |            0 |    +7.9% | -21.647 | -1206.746 | word_data\[375\]$_DFF_P_/D
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3553 buffers

Routing then added 796 more buffers to reach the hold margin of 8 ps.

Fix
---

The flow keeps the fractional cells out of every repair but frees the four
delay cells again (``hold_delay_cells`` in the platform settings). Synthesis
still does not use them. The same RTL, floorplan and settings, rebuilt with
the delay cells, gave:

============================== ============= ===============
Partition, RTL of 27e8412      buffers only  with delay cells
============================== ============= ===============
hold cells after the tree      3,553         2,203
hold cells at routing          796           1,044
hold after the tree, FF        -21.6 ps      +8.1 ps
routed flow slack, SS setup    +17.6 ps      +18.9 ps
routed flow slack, FF hold     +8.0 ps       +8.0 ps
routed utilization, own check  59.1%         57.1%
CI estimate (placed 51.0%)     58.2% (14%)   57.2% (12%)
============================== ============= ===============

The routed layout holds 2,428 HB1xp67, 82 HB2xp67, 499 HB3xp67 and 483
HB4xp67 cells. The CI floorplan check now estimates the routed area as the
placed area plus the measured 12%.

The top keeps buffers for its hold repair. With the delay cells there too,
the top's repair on global routes (RTL of commit 3523b16) brought setup at SS
from -149.1 to -42.3 ps, and then 2,453 hold cells for two endpoints within
the 5 ps margin took it to -94.6 ps after the incremental route, past the
stage's floor of -80 ps, on the scan inputs and trunk words into the
partitions. The setting therefore belongs to the partition alone.

The command's placement, grid, routing, electrical, parasitics, corners,
slack, power, IR, clocks, constrained and sdc checks passed on the layout with
delay cells. Its slack check read +23.9 ps of setup at SS (``tx_ready`` into
the output stage) and +7.1 ps of hold at FF, and its power check 3.138 mW.
The other checks of the partition and the top were not run on this layout,
because the RTL changed before its next layout.
