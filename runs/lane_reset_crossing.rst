Lane reset against a flit in its crossing
=========================================

The partition's mutant check left one control mutant alive on the RTL of
commit c81ab75::

    92,control,survived,,rtl/common/reset_sync.sv:14: u_rx1_core_reset.stage2 is never reset

With that change the core-side reset of lane 1 asserts on the first core edge
after the lane reset instead of at once, so the read side and the deskew work
for one more core cycle. No run looked at the core side in that cycle. The
lane resets of the ``lane_reset`` and ``resets`` runs came at random points in
traffic, and any flit that got through was counted as delivered.

Test
----

The ``resets`` run now resets each lane of every plane twice around a flit of
another session, which the parser counts in SESSION_DROPS when it reaches it.
The flit's later word is written at e1, and its pair enters the deskew's
output register at c3, the third core edge after e1 (*Roraima-SEQ
specification*, section Lane crossing latency). A reset synchronizer asserts
at once and every register has a synchronous reset (section Resets), so a
lane reset that asserts before c3 clears the deskew at c3 and the flit is
lost.

============= =================================================== ===========
Reset         asserted                                            expected
============= =================================================== ===========
late          e1 + 4 core cycles + 0.3 ns, after the longest      counted
              crossing
early         c3 - 0.3 ns                                         lost
============= =================================================== ===========

The bench takes e1 as one lane period after the edge that samples the later
word and counts c1 from its own core edges. A flit whose e1 falls within 50 ps
of a core edge is let through uncut and expected in the count, because a tie
of the two clocks leaves c1 open in simulation. Such flits came up 0 to 2
times per lane pass over the eight planes. The case adds about 3,700 core
cycles and 0.3 to 0.5 s to the run.

Results
-------

A local copy of the synchronizer with the mutant's change in one instance at
a time was run in ``resets`` over every partition and both lanes with seeds 1
to 3. Every one of the 48 runs failed, for example::

    ERROR [8583] 7847500: plane 0: a flit reached the parser after lane 1 reset asserted before its crossing's last core edge (SESSION_DROPS rose by 1)

Before the 50 ps rule, 4 of the 48 passed, each where a core edge had met the
write edge. The design passes with seeds 1 to 5 and from all-zero and random
starts.

The partition's figures before the change come from a sign-off of the same
RTL. The top had no such run, so its figures before are those of the RTL of
commit 614356d, which differs only in the packed buffer arrays.

=========================== ========================== ==========================
Sign-off                    before                     after (3458b63)
=========================== ========================== ==========================
partition bench             12 of 12 runs pass         12 of 12 runs pass
partition mutants, all      30 of 30 caught            30 of 30 caught
partition mutants, control  19 of 20, 92 survives      20 of 20, 92 caught by
                                                       ``test=resets``
top bench                   12 of 12 runs pass         12 of 12 runs pass
top coverage                lines 99.708%,             lines 99.708%,
                            branches 98.864%           branches 98.864%
top mutants, all            27 of 30, 9, 17 and 22     29 of 30, 17 survives
                            survive
top mutants, control        20 of 20 caught            20 of 20 caught
=========================== ========================== ==========================

The top's mutants 9 and 22 were proved equivalent in this run, where the
earlier proofs had not finished. Survivor 17
(``u_stamper1.pending_seq[22]`` stuck at 0) is unchanged. The top's draw holds
no reset synchronizer mutant of a partition's lane, so the change of mutant 92
was not drawn there. The local runs above show it caught in every partition.
The bench runs took 30.5 s together in the partition's sign-off and 28.7 s in
the top's.

Not run: gate-level simulation and every layout check.
