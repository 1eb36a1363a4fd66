.. ==========================================================================
.. signoff-top-a-04.rst: the top's drop check tried again
.. ==========================================================================

==========================================================
signoff-top-a-04: the drop check of npa_top-a, tried again
==========================================================

1. Run
======

The sign-off command's notes on closing were corrected after the
release runs of signoff-all-02 and ask for every 'tool:' row to be tried
again. The check ``ir`` of npa_top-a ran alone
(``signoff run signoff/npa_top.toml -D variant=a --only ir`` with a
folder of its own), on the databases of signoff-all-02 (top-20, the
partition of part-30 at its whole run's 87.4 mW), with signoff 1.6d,
the version of signoff-all-02. The check took 1,870 s beside a CI
rehearsal.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output; the
pending texts that it printed after each item are left out.

::

    OPEN  ir           0 of 2 items passed, 1870 s
            fail drop/VDD: 5.0665 % (at most 2), 31.9 mV at u_part1 (312.852, 58.608)
            fail drop/VSS: 5.5425 % (at most 2), 34.9 mV at u_part1 (312.66, 58.606)
            note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 228 points of power.sources

3. Result
=========

The figures equal those of signoff-all-02 to the last digit, at the
same single node on M1 in the middle of u_part1. The rows
``npa_top-a:ir`` and ``npa_top-b:ir`` stay 'tool:' rows, and the own
checks ``ir_npa_top`` and ``ir_sum_npa_top`` stand in (1.79% VDD and
1.57% VSS at the top, 2.26% and 2.14% over both levels, signoff-all-02).
The partition's timing views, which the same notes also cover, were
already written in one session a corner from constraints without
driving cells (``Makefile``, rules of ``npa_part_%.lib``), so nothing
there changed.
