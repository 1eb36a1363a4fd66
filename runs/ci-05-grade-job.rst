.. ==========================================================================
.. ci-05-grade-job.rst: CI rehearsal with the grade's job beside A and B
.. ==========================================================================

==========================================================================
ci-05-grade-job: clean-clone CI rehearsal of c858eed, 67 minutes, 75 passed
==========================================================================

1. Run
======

The repository was cloned at commit c858eed into an empty folder, and
``.ci/run`` ran there with an empty HOME and only PATH, FLOW_HOME,
PYTHON_EXE and LANG set, from 21:01:08 to 22:08:09 (67 minutes), on 15
cores. ``scripts/ci_flow`` (revisions A and B, sign-off runs on nine
cores) started ``scripts/ci_grade`` (the 1.25 GHz grade, sign-off runs
and proofs on six cores, layouts on the eight threads that ``make
signoff-g125`` uses) as a second job at its start; the grade's job
ended at 21:27, after 26 minutes, and the first job added its counts at
the end::

    ci_grade: 22 passed, 0 failed
    ci: 75 passed, 0 failed
    rc=0

The machine was not otherwise idle: a whole sign-off run of
npa_top_g125 ran beside it throughout (four cores, then eight from
21:57), a whole run of npa_part_g125 from 21:27 to 21:33, two layout
runs of the grade's top from 21:10 to 21:20 and two rebuilds of
revisions A and B (eight threads each). The time is therefore an upper
figure for the same machine; the limit of the issue is 150 minutes.

2. What the grade's job showed
==============================

The grade's layouts in the clone are the same as those built in the
working checkout (same slack, cell counts and pin check); excerpt of
``build/ci/grade.log``:

- ``npa_part_g125 6_final: setup WNS 22.6 ps, hold WNS 4.3 ps``, 0 router
  violations; ``npa_top_g125 6_final: setup WNS 11.6 ps, hold WNS
  10.2 ps``, 0 router violations
- equivalence of both levels: ``Verdict: EQUIVALENT (exit 0)``
- ``pins_npa_part_g125 386 pins and places as released PASS``,
  ``pins_npa_top_g125 497 pins and places as released PASS``, and the
  pin check refused the strip against the partition's pins
- ``scan_npa_top 19 chains of 78 to 4161, 25313 of 25313 flops PASS``
- ``slvt_npa_part 16.6%``, ``slvt_npa_top 5.3%``, ``slvt_overall 12.8%``
  (at most 25%)
- ``util_npa_part 62.3%``; ``skew_npa_part core_clk: skew 24.7 ps,
  insertion 235.9 to 260.6 ps PASS``
- ``pairs_npa_top core_clk: 52676 pairs, non-common 391.3 ps, skew
  46.6 ps ... FAIL``, passed as the listed miss ``pairs_npa_top_g125``
- ``flat_timing setup 11.8 ps (func SS), hold 4.3 ps (func FF) PASS``
- ``ir_npa_top VDD 9.6 mV 1.53%, VSS 9.2 mV 1.45% at
  u_eng0.u_coef_ram.u_macro PASS`` (420.6 mW, partitions at
  npa_part_g125's 92.4 mW)
- ``ir_spread_npa_top VDD 11.4 mV 1.81%, VSS 10.9 mV 1.73% at u_part1
  PASS``

3. After the rehearsal
======================

Commits after c858eed change the top's clock stage (the rule by which a
partition pin keeps a delay cell; the routed DEFs of both placements are
byte-identical to those of c858eed), add ``make signoff-g125``, the
documents and records. The CI steps and the layouts they judge are
those of this rehearsal.
