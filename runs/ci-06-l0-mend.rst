.. ==========================================================================
.. ci-06-l0-mend.rst: clean-clone CI rehearsal after the L0 mend
.. ==========================================================================

=====================================================
ci-06: CI from a clean clone of 61735f3
=====================================================

``.ci/run`` ran in a fresh clone of commit 61735f3 with an empty HOME and
an empty build folder, with no other run on the machine. It ended with:

::

    ci_grade: 22 passed, 0 failed
    ci: 77 passed, 0 failed

It took 69.5 minutes, against the limit of 180. The two new steps (the
stage stamps list the shift constraints, and the check refuses a
Makefile without them) passed. Two own checks fail and pass only as
listed misses in ``signoff/pending``: ``pairs_npa_top`` (both revisions)
and ``flat_timing_b`` (revision B's L0 write, record
revb-02-l0-unsigned); the slack gate of ``npa_top_b`` passes on its row
``flow/npa_top_b/slack``. The grade's job rebuilt the grade from
revision B's patched RTL and passed all its steps.

The later commits change documents and run records only.
