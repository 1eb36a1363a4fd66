.. ==========================================================================
.. signoff-all-03.rst: release runs of release 1.2 from a clean checkout
.. ==========================================================================

==========================================================================
signoff-all-03: make signoff with release runs, clean checkout
==========================================================================

1. Run
======

The repository was cloned at commit 93e4184 into a new folder beside the
specification's lock, with an empty build folder, and ``make signoff
SIGNOFF_RELEASE=1 SIGNOFF_FLAGS=--record`` was started there at 02:30 on
15 cores. During the release run of npa_part-a the checkout was brought
to the files that commit 5eb5e6e holds (committed then on the run's
machine, whose commits were lost with it and committed again unchanged),
which change the top's own drop check
(``scripts/top_ir.tcl``, ``scripts/cut_block_pins.py``,
``scripts/checks.mk``), its report (``scripts/check_top_ir.py``), the CI
script, the ``drop-maps`` rule of the Makefile and the 'tool:' rows of
``signoff/pending``, and no source, flow script, constraint or limit.
Every top run and every own check therefore ran with that commit's
files. A CI rehearsal of those files from a clean clone with an
empty HOME ran beside it from 02:50 to 04:54 and ended with ``ci: 52
passed, 0 failed`` (the two new steps, the command's power run of each
revision's top, took 693 s and 730 s under that load).

The build went from synthesis to the views and GDS of both revisions.
Each level's routed DEF is byte-identical to the one of release 1.1
(part-30, top-20, part-b-04 and top-b-04; MD5 compared with the build of
signoff-all-02), so the layouts of the two releases are the same. The
GDS files differ in their headers' dates. The runs with ``--record``
wrote the same figures to ``runs/signoff.csv`` as signoff-all-02 did,
and the file did not change.

2. Verdicts
===========

The last line of each run is copied below, in the order in which they
ran; the first of each pair is the whole run with ``--record``, the
second the release run in its own folder
(``build/signoff/NAME.release``).

::

    SIGNOFF PASS npa_part-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_part-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL npa_top-a (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS npa_part-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_part-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL npa_top-b (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The tops' drop is the only check that fails; it reads as in release 1.1,
now with the rows' new evidence::

    OPEN  ir           0 of 2 items passed, 1787 s
            fail drop/VDD: 5.0665 % (at most 2), 31.9 mV at u_part1 (312.852, 58.608) [open: tool: the command's drop solver joins each partition's supply terminal to one node of each of its pin shapes, ...]
            fail drop/VSS: 5.5425 % (at most 2), 34.9 mV at u_part1 (312.66, 58.606) [open: tool: ...]

The cause, and the own check that stands in, are in record
top-07-drop-cause.

3. Own checks and The XOR of every layer below M1 found no differing shape in npa_part
(20 s) or npa_top (119 s).

``make drop-maps`` in that checkout gave the committed pictures byte
for byte.

``make signoff`` ended at 06:43 with exit 2, on the listed miss
pairs_npa_top alone (``make -k`` ran every other own check); the whole
took 4 h 13 min, beside the CI rehearsal until 04:54.
=====================

The own checks gave the results in the following table. Revision B's
clock tree is revision A's, so the partition tree is checked once.

============================================  ==========================  ==========================
Own check                                     Revision A                  Revision B
============================================  ==========================  ==========================
scan shift, every chain                       25,312 flops, 0 bits wrong  25,312 flops, 0 bits wrong
control outputs unknown after reset           0 of 10                     0 of 10
SLVT share, overall                           13.1%                       13.1%
partition utilization                         61.8%                       61.8%
partition clock tree, skew and insertion      26.3 ps, 258 to 284 ps      (revision A's tree)
latency not shared (talking, core_clk)        381.1 ps                    381.1 ps
skew between talking flops (core_clk)         43.0 ps, listed miss        43.0 ps, listed miss
flat timing, setup SS and hold FF             +30.4 ps, +9.6 ps           +15.7 ps, +9.6 ps
top drop at the bumps                         1.45% VDD, 1.38% VSS        1.45% VDD, 1.38% VSS
drop over both levels, worst stack            1.64% VDD, 1.30% VSS        1.64% VDD, 1.30% VSS
============================================  ==========================  ==========================

The top's drop check ran in the command's solver on each revision's
routed DEF, loaded from that revision's whole run
(``build/signoff/npa_top-a/power/instances.tsv`` and ``-b``), with the
partition's pins cut at its stacks (record top-07-drop-cause); the worst
terminal is the SRAM ``u_eng0.u_coef_ram.u_macro`` on both rails. The
skew between talking flops is 43.0 ps against 42.4 ps on the layout of
top-20, as in release 1.1, from ``u_eng1.u_merge.part0_q[146]`` into
``u_eng1.u_merge.sum_q[205]``; it stays listed (row pairs_npa_top).

The XOR of every layer below M1 found no differing shape in npa_part
(20 s) or npa_top (119 s).

``make drop-maps`` in that checkout gave the committed pictures byte
for byte.

``make signoff`` ended at 06:43 with exit 2, on the listed miss
pairs_npa_top alone (``make -k`` ran every other own check); the whole
took 4 h 13 min, beside the CI rehearsal until 04:54.

4. Main figures
===============

The main figures of the whole runs equal those of signoff-all-02 to the
digits given in the following table. Setup is at SS and hold at FF,
each the worst over func and shift; the power is over each level's
sustained window, the top's with each partition at its own run's power.

==========================  ==========  ==========  ==========  ==========
Figure                      npa_part-a  npa_top-a   npa_part-b  npa_top-b
==========================  ==========  ==========  ==========  ==========
setup slack                 +38.4 ps    +36.9 ps    +38.4 ps    +20.9 ps
hold slack                  +9.4 ps     +9.0 ps     +9.4 ps     +9.0 ps
power                       87.40 mW    398.27 mW   87.40 mW    398.30 mW
drop VDD (command)          0.631%      5.067%      0.631%      5.067%
drop VSS (command)          0.582%      5.543%      0.582%      5.543%
mutants, all                90.0%       96.7%       90.0%       96.7%
mutants, control            95.0%       90.0%       95.0%       90.0%
cell area                   3,860.5     7,423.5     3,860.5     7,423.5
==========================  ==========  ==========  ==========  ==========

The tops' drop figures are the command's, with each partition's current
drawn from one row of its pins ('tool:' rows); the own checks are in
section 3.

5. Not run
==========

- The command's DRC ran on 36 of the partition's 108 windows and 171 of
  the top's 852, as it draws them; the rest of each layout was not
  checked by it in this run.
- The checkout did not hold the files of commit 5eb5e6e for the
  synthesis, the layouts and the runs of npa_part-a; those read no file
  that 5eb5e6e changes.
