.. ==========================================================================
.. g125-04-top-signoff.rst: sign-off runs of the grade on its final layouts
.. ==========================================================================

======================================================================
g125-04-top-signoff: npa_part_g125 and npa_top_g125 on the final layouts
======================================================================

1. Layouts
==========

The partition is that of record g125-02-layouts; the top is the seed-1
layout of the final flow of record g125-03-skew-and-drop (run t-08,
routed DEF identical to t-07's). Both were built in the working checkout
from the commits of this record's landing; a clean-clone CI rehearsal
built the same layouts (record ci-05-grade-job).

2. Whole runs (signoff 1.6d)
============================

``signoff run signoff/npa_part_g125.toml``: ``SIGNOFF PASS
npa_part_g125: 28 passed`` (record g125-02-layouts gives its figures; it
was run again, unrecorded, from 21:27 to 21:33 with the same verdict:
a dry run, ``make -n signoff-g125``, started it, because make runs a
recipe that calls ``$(MAKE)`` even under ``-n``).

``signoff run -j 8 signoff/npa_top_g125.toml --record`` (26 minutes,
beside other work): ``SIGNOFF OPEN npa_top_g125 (not signed off): 28
passed; open: ir``. Excerpt of its report:

- ``slack setup/func/SS pass 0.009992 ns``, from
  ``u_eng0.u_merge.part1_q[49]`` to ``sum_q[73]``; hold +10.1 ps at FF;
  the outputs +78.4 ps
- ``clocks port_skew/func/SS/core_clk pass 0.018958 ns (at most 0.04)``,
  0 of 250 port registers over; axi_clk 3.4 ps (at most 80 ps)
- ``levels npa_part pass build/signoff/npa_part_g125/report.json says
  PASS``
- ``power total pass 420.6 mW`` (workload, func, SS, 800 ps and 1600 ps)
- ``ir drop/VDD fail 5.3538 %``, ``drop/VSS fail 5.8568 %`` at u_part1
  (312.852, 58.608), open on the 'tool:' row ``npa_top_g125:ir``
- ``mutants all 96.667 %`` (29 of 30), control 90% (18 of 20); coverage
  100% of 992 lines; the nine locked bench runs of revision B pass,
  with 1.0 samples a lane a cycle
- ``drc``, ``lvs``, ``electrical``, ``corners`` pass; 0 router
  violations; 53,080 placed cells, 61.2% utilization

An earlier whole run of the same layout (21:00 to 21:57) failed
``levels`` with ``no run of its own has judged this GDS`` and read
51.1 mW and 1.51% drop: the partition's run folder was emptied by a
second partition run that started while it ran, so it found no
partition run and counted the partitions without power. That run is
not used; it is why the partition and the top must not run at once.

3. Own checks of the drop
=========================

On the grade's layout, the power of its whole run and npa_part_g125's
92.4 mW a partition (``make checks-g125-check-top-ir``,
``checks-g125-check-top-ir-spread``, ``checks-g125-check-ir-sum``):

====================================  =========  =========  ========
Check                                 VDD        VSS        Limit
====================================  =========  =========  ========
ir_npa_top (pins cut at the stacks)   1.53%      1.45%      2.0%
ir_spread_npa_top (router's solver)   1.81%      1.73%      2.0%
partition's own drop (command)        0.67%      0.62%      1.0%
ir_sum_npa_top (stricter + own)       2.48%      2.34%      3.0%
====================================  =========  =========  ========

The drop maps are ``doc/images/npa_part_g125_drop_vdd.png``,
``doc/images/npa_top_g125_drop_vdd.png`` (cut pins) and
``doc/images/npa_top_g125_drop_vdd_spread.png`` (``make
drop-maps-g125``).

4. Release runs
===============

``signoff run signoff/npa_part_g125.toml --release --out
build/signoff/npa_part_g125.release``: ``SIGNOFF PASS npa_part_g125: 29
passed``.

``signoff run signoff/npa_top_g125.toml --release --out
build/signoff/npa_top_g125.release`` (19 minutes): ``SIGNOFF FAIL
npa_top_g125 (not signed off): 29 passed; failed: ir``, with the same
5.3538% VDD and 5.8568% VSS at u_part1's terminal row: a release cannot
accept the open 'tool:' row, as for the released tops. Every other check
and bar passes there.

None of these runs is the clean ``make signoff SIGNOFF_RELEASE=1`` and
``make signoff-g125 SIGNOFF_RELEASE=1`` of one checkout that release
2.0 needs.
