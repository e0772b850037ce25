Partition views with their wires, and the whole runs on them
=============================================================

Runs *port scan_clk core* (commit 33cb71a), *top views with wires* (commit
614356d) and the whole sign-off runs of both levels on that layout.

Partition's shift clock pin in the functional mode
--------------------------------------------------

The partition's whole sign-off run on the layout of commit 87927ee failed its
power check with::

    workload runs scan_clk at 0.91428 ns, mode func signs it off at 10 ns

The top drives each partition's ``scan_clk`` pin from its core clock mux, so in
the functional mode that pin toggles at the core period, which the bench's
workload run shows. The partition's functional constraints now create
``core_clk`` on both ``core_clk`` and ``scan_clk`` (commit 33cb71a). The
placer reads the constraints, so the partition's layout changed with them:
after its route, setup at SS is +51.0 ps and hold at FF +5.6 ps by the
flow's extraction.

Timing views without wires
--------------------------

Flat timing of the top built on those views (own check ``make flat-timing``,
layout of commit 33cb71a) missed setup at SS by 85.9 ps, from
``u_port1/u_deskew.stat_underflow[0]`` to ``u_pipe_bus.eb_underflow[2]``,
and by 51 ps on the ``tx_ready`` inputs into the partitions, while the top's
own timing on the partition's views met. Its shift hold missed by 18.0 ps at
SS and 45.8 ps at FF, on ``port_reset_n[3]`` into the lane reset of
``u_port3``, and core skew across the hierarchy was about 112 to 117 ps.

The partition's Liberty views were found to hold no internal wire: the
status output's clock-to-output arc read about 300 ps in the SS view against
477 ps in flat timing, and the clock paths inside the view 144 to 182 ps
against about 190 ps. In the view session the extraction's result had never
reached the timer, which takes extracted wires only through a SPEF file. The
views script (``flow/views.tcl``) now writes each corner's SPEF after the
extraction and reads it back before it writes that corner's model, still one
corner a session; the slow corner's file is the hand-off SPEF. The routed
repair's final report (``flow/eco.tcl``) extracts for timing as well.

In the new SS view the ``stat_eb_underflow`` arcs read 399 to 489 ps over the
table's first four slews, and the clock paths 180 to 216 ps. The top's tree,
which balances to the partitions' internal latency from the views, and its
repair then built a different layout. Figures by the flow's extraction and
the own checks, at the same commit:

======================================== ==================== ====================
Figure                                   views without wires  views with wires
                                         (33cb71a)            (614356d)
======================================== ==================== ====================
top after routed repair, setup SS func   n/m                  +5.4 ps
top after routed repair, hold FF func    n/m                  +5.3 ps
flat setup, SS func                      -85.9 ps             -17.9 ps
``stat_underflow`` to the pipe bus, flat -85.9 ps             +108.0 ps
flat hold, FF func                       +4.2 ps              +4.9 ps
flat hold, shift, SS and FF              -18.0 ps, -45.8 ps   +17.1 ps, +0.9 ps
core skew across the hierarchy, SS       about 112 to 117 ps  68.3 ps
core insertion across the hierarchy, SS  n/m                  549.1 ps
======================================== ==================== ====================

"n/m": not kept; the build of that commit was lost with its machine.

The flat setup miss that remains is on the ``tx_ready`` inputs, worst
``p7_tx_ready`` into ``u_port7/u_tx_gearbox.tx_data[101]`` (-17.9 ps). The
path was read in full in a flat session: its input delay of 365.0 ps counts
from ``u_port3/u_tx_buffer.words[5][409]``, whose clock arrives at 519.8 ps,
since in a flat session the port reference is the mean arrival over the
registers of both levels; three hold buffers at the top's input add 55 ps;
the partition's own path from its pin to the register takes 364 ps. The top's
own timing counts from its registers alone and meets on the same path. The
partition's input budget for ``tx_ready`` is where the next change would go;
it is open.

Whole runs
----------

The partition's whole run on the layout of commit 614356d (the same
partition layout as commit 33cb71a) ended::

    SIGNOFF OPEN rseq_port (not signed off): 25 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +62.1 ps and hold +4.9 ps (``runs/signoff.csv``). Its rtl row is
the tool row in ``signoff/pending``, seen again in this run::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/port/deskew.sv:4: ERROR: syntax error, unexpected TOK_IMPORT, expecting '#' or '(' or ';'

The top's whole run on the same layout (commit 614356d, 4 jobs) passed lock,
structure, design, equiv, rtl, bench, coverage, gatesim, grid, mutants,
crossings, placement, lvs, power, parasitics, corners and drc, and missed::

    fail cells: 58983 cells (at most 54000), buffers and ties aside; 36000 planned
    fail drop/VDD: 3.5254 % (at most 1.4), 22.2 mV at hold79381 (1.377, 254.07)
    fail drop/VSS: 2.0043 % (at most 1.4), 12.6 mV at u_seq_table.g_macro[0].u_macro.u_macro (64.18, 172.992)
    fail slew/func/SS: 64 pins over; worst rebuffer454/A 0.4375 ns (at most 0.32), rebuffer421/A 0.4375 ns (at most 0.32)
    fail setup/func/SS: -0.008656 ns (at least 0), p7_tx_ready to u_port7/tx_ready; 17 of 44194 endpoints miss, by 0.05711 ns in all

Hold met by +8.5 ps at FF. The run reached its drc check after 2 h 20 min.
Its timing audits, one a mode at SS on one thread, then took until 4 h 30 min,
after which sdc, constrained, exceptions and macros passed and clocks
missed::

    fail slew/func/TT: 96.755 ps (at most 60), u_pipe_bus.trunk_word[479]$_DFF_P_/CLK; 254 of 16607 pins over

The routing check passed after 4 h 50 min, and the run ended::

    SIGNOFF FAIL rseq_top (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The ir, slack, clocks and electrical rows joined ``signoff/pending`` after
the run. Its figures are in ``runs/signoff.csv``.

This was the first ir check of the top with its source points on the straps.
The solver's log gives 249 mW on VDD at SS, an average drop of 8.6 mV (1.36%)
and a worst of 22.2 mV, and 1.74 million cell pins lie below the 1.4% share,
so the drop is spread over the whole core rather than at one spot. The grid
carries 1.6 um straps on M8 (20 um pitch) and M9 (40 um pitch) with the
sources at 40 um along each M9 strap, as the floorplan plans them. M8 and M9
carry no signal at the top, so they can be widened to near planes; that is
the next change to the grid, and it is open.

The slew misses lie on long rebuffered nets that the routed repair's own
extraction had passed. The clock slew misses are at the trunk registers of
the pipe bus, whose tree was not read in detail yet. The setup miss is the
transmit ready input that flat timing also shows. All three are open.
