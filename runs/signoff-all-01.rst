.. ==========================================================================
.. signoff-all-01.rst: one make signoff over both revisions
.. ==========================================================================

=====================================================
signoff-all-01: make signoff, both revisions
=====================================================

1. Run
======

``make signoff`` ran on commit 4789321 in the working build. The
synthesis script had changed since the layouts were built, so both
levels were synthesized and laid out again from the start, revision B's
changes applied again and all views written again; every stage gave
the figures of runs part-28, top-17, part-b-01 and top-b-01. The four
whole sign-off runs followed one at a time, each partition ahead of its
top, without ``--record``, so that the record check compared each with
``runs/signoff.csv``. The own checks of both revisions and the XOR below
M1 came last. The whole took about 1 h 45 min beside a CI rehearsal.

2. Verdicts
===========

The last lines of the four runs are copied below.

::

    SIGNOFF PASS npa_part-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-a (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS npa_part-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The tops' drop is open under the 'tool:' rows of ``signoff/pending``
(record signoff-top-a-03). Each record check passed, so every main
figure lies within 2% of the earlier runs.

3. Own checks and XOR
=====================

The own checks gave the results in the following table on both
revisions, all passing; revision B's clock tree is revision A's.

============================================  ==========================  ==========================
Own check                                     Revision A                  Revision B
============================================  ==========================  ==========================
scan shift, every chain                       25,308 flops, 0 bits wrong  25,308 flops, 0 bits wrong
control outputs unknown after reset           0 of 10                     0 of 10
SLVT share, overall                           11.1%                       11.1%
partition utilization                         61.2%                       61.2%
partition clock tree, skew and insertion      24.0 ps, 231 to 255 ps      (revision A's tree)
latency not shared, skew (talking, core_clk)  362.4 ps, 40.6 ps           362.4 ps, 40.6 ps
flat timing, setup SS and hold FF             +18.8 ps, +8.8 ps           +5.4 ps, +8.8 ps
top drop at the bumps                         1.79% VDD, 1.57% VSS        1.79% VDD, 1.57% VSS
============================================  ==========================  ==========================

The XOR of every layer below M1 found no differing shape at either
level.

4. Release run
==============

``signoff run signoff/npa_part.toml --release`` ran after it, into a
folder of its own, and ended ``SIGNOFF FAIL npa_part-a (not signed off):
28 passed; failed: mutants``, with ``fail all: 83.333 % (at least 85),
25 of 30 caught``: a release counts the partition's main bench alone,
the top bench. The release runs of the other three configurations were
not run.
