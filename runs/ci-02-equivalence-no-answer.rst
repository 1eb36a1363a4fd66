.. ==========================================================================
.. ci-02-equivalence-no-answer.rst: CI failed on an equivalence run
.. ==========================================================================

====================================================================
ci-02-equivalence-no-answer: revision B's proof ended with no answer
====================================================================

1. Run
======

The CI run of the landing of release 1.1 (commit e8ad493) ended with
``ci: 49 passed, 1 failed`` after 4,830 s. A rehearsal from a clean
clone of the same commit with an empty HOME failed the same step::

    === revision B equivalence, revision A refused
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; [...]
    --- revision B equivalence, revision A refused: FAILED
    ci: 49 passed, 1 failed

The rehearsal on commit 0ce8121, whose netlists are the same, had
passed that step (``ci: 50 passed, 0 failed``).

2. Diagnosis
============

Revision B's partition netlist in the failing build has the same
content (MD5) as that of the release build, where the same proof
passed, so the input did not change. The job ran again outside CI on
the same inputs:

==========================================  ======  ================
Job                                         Runs    Proved
==========================================  ======  ================
as in CI, 8 threads, one run at a time      6       5 (17 to 21 s)
1 thread, six runs side by side             6       2
revision A's synthesis stages as hints      6       0
reset rst_n held 4 cycles                   6       0 (budget spent)
==========================================  ======  ================

A run that does not prove it ends within 80 to 120 s with no answer,
naming the spare flops (no partner, as expected) and lane 0's
``sum_valid_q``; none gives a counterexample. The search for a relation
between free registers therefore does not repeat on the same inputs,
and fails more often under load. Naming the reset, which the message
proposes, and giving the hints both made it worse.

3. Fix
======

The equivalence job (``tools/``) runs again when a run ends with no
answer, up to three times, and keeps each run's log; only a verdict
ends it, and only exit 0 (or exit 1 where revision A must be refused)
passes. A run with no answer is never taken as a pass: with every run
ending so, the job fails after the third (seen on a stand-in that
always ends with no answer). At the measured rate of one in six, three
runs with no answer in a row come about once in 200 CI runs.

4. After
========

``make equiv-b`` in the failing build, with the fix: both levels proved
and revision A refused at both, each at the first run (3 min 32 s).

A CI rehearsal from a clean clone of commit 121e74d with an empty HOME
ended ``ci: 50 passed, 0 failed`` in 72 min; every proof there gave its
verdict at the first run.
