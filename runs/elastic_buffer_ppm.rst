Elastic buffers at +100 and -100 ppm
====================================

Each lane writes its elastic buffer on its own recovered clock, and the
deskew reads both buffers of a plane in the core clock, one pair a cycle. The
leading lane of a plane therefore holds the skew, the words that arrive while
the pointers cross, and the drift that its faster clock gains until the next
PAD. The *Roraima-SEQ specification*, section Elastic buffer depth, sizes the
buffer at 16 entries for this, and *Roraima-SEQ interfaces*, section Receive
lanes, states that the read side sees at most 12 words. This run measures the
fill levels against both limits and reads the error counters.

You start it with ``make eb-measure``. The bench run ``eb_measure`` is not in
the default list of ``scripts/run_bench.sh``, nor in the sign-off bench,
because it runs for about a minute and a half and needs the fill-level probe
``tb/tb_eb_probe.sv``, which only ``scripts/eb_measure.sh`` adds to the file
list. The script runs the bench in four states through the simulator command
``BENCH_RUN`` of ``tools/``. ``EB_MEASURE_OPTIONS`` passes ``--seeds "N ..."``
(1 2 3 4 by default), ``--out DIR`` and ``--args FILE`` (extra plusargs, one a
line) to it.

Setup
-----

The script runs the bench twice side by side, once for each skew pattern,
with the same seed. Each run has two phases and is set up as follows:

* Every lane has its own clock, with a start phase drawn from the seed. In
  phase 1 lane 0 of every plane runs at +100 ppm and lane 1 at -100 ppm
  against 781.25 MHz, and phase 2 swaps the signs. The core clock stays at
  0.91428 ns, so every lane is fast and slow against its partner and against
  the core.
* The far end starts the trailing lane 7 words behind and sends PAD after an
  ALIGN on a lane that has gained a word, so the skew reaches 8 words plus the
  drift when the leading lane is the fast one. In pattern 0 lane 0 is ahead on
  planes 0, 2, 4 and 6 and lane 1 on the others, and pattern 1 is the
  reverse, so every lane is ahead in one pattern and behind in the other.
* ALIGN and PAD are 4096 flits apart, the specification's maximum.
* Both pipes are saturated with packets of 1 to 4 words, and the far end
  answers 1% of the cells with a NACK.
* A phase ends when every lane that is fast in it has dropped at least 21 PAD
  words. After every 10,000 cycles the bench reads EB_OVERFLOW and
  EB_UNDERFLOW of every plane through the register port, prints its progress
  and stops at the first error.

The probe is bound into the bench and follows the pointers of all 16 buffers
from the time the links are up:

========================= =========================================== ==================
Figure                    Taken from                                  Limit
========================= =========================================== ==================
``eb_level_max``, ``min`` words written and not yet read              16 entries
                          (``write_binary`` less ``read_binary``),
                          at every pointer move
``eb_write_level_max``    ``write_binary`` less the synchronized read a word is dropped
                          pointer, which the full flag compares       at 16
``eb_read_level_max``     ``read_level``, which the deskew compares   12 stated, an
                                                                      underflow counts
                                                                      at 13
``eb_drift_words_min``    PAD words sent on a lane, fewest of the 16  more than 20
``eb_errors``             EB_OVERFLOW and EB_UNDERFLOW of every plane 0
                          through the register port
========================= =========================================== ==================

Results
-------

The run was made on commit 9592da3 with seed 1. Both patterns took 110 s of
wall time side by side, building included, for about 334,000 core cycles
each (305 us of simulated time, 162,500 cycles a phase). Earlier runs of the
same bench took 88 to 97 s::

    FIGURE eb_errors 0
    FIGURE eb_level_max 11
    FIGURE eb_level_min 0
    FIGURE eb_read_level_max 10
    FIGURE eb_write_level_max 12
    FIGURE eb_drift_words_min 22
    eb_measure: PASS, seed 1, 110 s

============================== ========= ========= ================
Figure                         Pattern 0 Pattern 1 Limit
============================== ========= ========= ================
Elastic-buffer errors          0         0         0
Realignments                   0         0         0
Fill, highest                  11        11        16
Fill, lowest                   0         0         none
Read side, highest             10        10        12
Write side, highest            12        12        16
Drift words, fewest on a lane  22        22        more than 20
Packets delivered, none lost   154,534   154,612
============================== ========= ========= ================

The lowest fill is that of the trailing lane, whose words are read as soon
as their write pointer has crossed, so it empties after almost every word.
An underflow is judged on the read side instead, when one lane is empty and
the other holds 13 words or more. The read side reached 10, which leaves 3
words to that count. The write side reached 12, 4 entries short of the full
flag.

In phase 1 of either pattern the fill of a lane depends on its place and its
clock as follows, alike on every plane:

============================ ======= ========== ==========
Lane in phase 1              Fill    Read side  Write side
============================ ======= ========== ==========
leading, +100 ppm            8 to 11 10         12
leading, -100 ppm            6 to 10 8          11
trailing, +100 or -100 ppm   0 to 3  1          4
============================ ======= ========== ==========

In phase 2 the leading lanes that turned slow reach 11 again right after the
swap, because they keep the skew of phase 1 until the drift has taken it
back.

The PAD words sent on each lane, equal in both patterns since the seed sets
the clocks:

======= == == == == == == == == == == == == == == == ==
Lane    0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
======= == == == == == == == == == == == == == == == ==
PAD     23 22 24 22 23 22 22 22 24 22 24 22 24 22 22 22
======= == == == == == == == == == == == == == == == ==

A second run with seed 2 gave the same figures, with 22 or 23 PAD words on
every lane, in 88 s. Both patterns of seed 1 were also built and run in
Verilator, two-state, as the default bench is, and gave the same figures in
about 190 s each. These two runs were made on commit 04d7569, which differs
from 9592da3 only in the wording of one progress line.

The default bench (``scripts/run_bench.sh``) passed all 12 runs on commit
9592da3 in 6 minutes with its build, with the same figures as before the
change (``tx_util_permille`` 1000, ``eb_errors`` 0, start rates 1000, 500 and
888 per mille).

Four seeds
----------

``make eb-measure`` now runs seeds 1 to 4 by default, each with both skew
patterns, eight runs side by side (``EB_MEASURE_OPTIONS="--seeds '1 5'"``
picks others). The seed draws every lane's start phase between 0 and 1.279
ns, so each seed puts the 16 lane clocks at other phases against each other
and against the core. The run on commit 7fa774f took 327 s for all eight
runs on a loaded machine, and every run passed:

================= ====== ========= ========= ========== ===== ==========
Run               Errors Fill      Read side Write side Drift Packets
================= ====== ========= ========= ========== ===== ==========
seed 1, pattern 0 0      0 to 11   10        12         22    154,737
seed 1, pattern 1 0      0 to 11   10        12         22    154,760
seed 2, pattern 0 0      0 to 11   10        12         22    154,759
seed 2, pattern 1 0      0 to 11   10        12         22    154,721
seed 3, pattern 0 0      0 to 11   10        12         21    149,480
seed 3, pattern 1 0      0 to 11   10        12         21    149,365
seed 4, pattern 0 0      0 to 11   10        12         22    149,387
seed 4, pattern 1 0      0 to 11   10        12         22    149,682
================= ====== ========= ========= ========== ===== ==========

Drift is the fewest PAD words sent on any lane of the run, and packets are
those delivered, with none lost. Seeds 3 and 4 reached the drift target a
step earlier, so their runs are about 11,000 cycles shorter. The fill, the
read side and the write side came out the same at every phase drawn, with
3 words to the underflow count and 4 entries to the full flag::

    FIGURE eb_errors 0
    FIGURE eb_level_max 11
    FIGURE eb_level_min 0
    FIGURE eb_read_level_max 10
    FIGURE eb_write_level_max 12
    FIGURE eb_drift_words_min 21
    eb_measure: PASS, seeds 1 2 3 4, 8 runs, 327 s

The bench does not print the phases that a seed draws, so they are not
listed here.

The same eight runs on the RTL of release 1.1's candidate (commit 1888ab6,
with the SRAMs' clock gates and the isolated pipe words) gave the same
figures in every run, in 278 s.

ALIGN beyond the maximum
------------------------

To see the check fail, you run it with ALIGN and PAD 8192 flits apart, from
``tests/cases/eb_align_spacing_8192.args``::

    make eb-measure EB_MEASURE_OPTIONS="--seeds 1 --args tests/cases/eb_align_spacing_8192.args --out build/tb/eb_measure_bad"

At 200 ppm between the lanes the leading lane then gains 1.6 words between
two ALIGN words, and one PAD takes back only one, so the skew grows until the
buffer overflows. Both patterns stop at the step after 54,172 cycles of
phase 1, and the script exits 1 after 21 s::

    [57575] eb_measure: phase 1, 54172 cycles: fewest PAD words on a fast lane 3, fill 0 to 15, 1 errors
    [60147] eb_measure: plane 6: EB_OVERFLOW 00000001 EB_UNDERFLOW 00000000 REALIGNS 1
    ERROR [60502] 55315500: 1 elastic-buffer errors at +-100 ppm and 8 words of skew
    ERROR [60502] 55315500: 1 realignments after the links came up
    ERROR [60502] 55315500: the read side saw 13 words, more than the 12 that the skew and drift allow
    FIGURE eb_errors 2
    FIGURE eb_write_level_max 16
    eb_measure: FAIL, seed 1, 21 s

The overflow is on lane 12 (plane 6, lane 0) in pattern 0 and on lane 10
(plane 5, lane 0) in pattern 1, each a leading lane at +100 ppm. The case is
kept as an input that the run must reject, and no target runs it.

Not covered
-----------

* The synchronizers of the RTL take every pointer at the first edge, so the
  late resolution that the specification's budget allows for is never
  simulated. That budget adds up to 16 entries, against the 12 measured on
  the write side.
* The trailing lane never runs more than 7 words behind when it is the fast
  one, because the far-end model keeps the skew against its starting offset.
  The 8 words and the drift are reached only with the fast lane leading,
  which every lane does in one pattern.
* The clocks step from one ppm offset to the other at once, without jitter or
  the slew of a real recovered clock.
* Lane and core resets during the measurement, and the netlists, were not
  run. The ``lane_reset`` and ``resets`` runs of the default bench cover the
  resets.
* No bad input provoked EB_UNDERFLOW, since the overflow came first. The
  ``registers`` run of the default bench reads and writes that counter.
