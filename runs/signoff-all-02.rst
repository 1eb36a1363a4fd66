.. ==========================================================================
.. signoff-all-02.rst: release runs of release 1.1 from a clean checkout
.. ==========================================================================

==========================================================================
signoff-all-02: make signoff with release runs, clean checkout
==========================================================================

1. Run
======

The repository was cloned at commit 3c7cc27 into a new folder beside the
specification's lock, with an empty build folder, and ``make signoff
SIGNOFF_RELEASE=1 SIGNOFF_FLAGS=--record`` was started there on 15
cores. It built both levels of revision A from synthesis (part-30 and
top-20), applied revision B's two changes, wrote every view and GDS, and
ran the whole and release runs one at a time: npa_part-a, npa_top-a,
npa_part-b.

The whole run of npa_part-b failed its goal ``nets_rerouted``: 282 nets
against 80 (section 3). The run was stopped during npa_top-b's whole
run, change 1 was mended (commit c652ac8, which changes only
``flow/eco/common.tcl`` and ``flow/npa_part/change1.tcl``), the
checkout was brought to that commit, and ``make signoff
SIGNOFF_CONFIGS="npa_part:b npa_top:b" SIGNOFF_RELEASE=1
SIGNOFF_FLAGS=--record`` went on in the same build folder. Make
rebuilt only revision B's partition change, its views and GDS, and the
top's change on the new views (their stamps follow the changed scripts);
revision A's layouts and its four runs were kept, since nothing that
they read had changed. The own checks of both revisions and the XOR
below M1 followed. The runs of revision A are therefore those of commit
3c7cc27 and the runs of revision B those of commit c652ac8, whose
sources for revision A are the same.

``make signoff`` ended with exit 2, on the listed miss of section 4
alone. The whole took from 14:49 to 19:50 on one day, beside a CI rehearsal from
17:30. Synthesis, layout and views of both revisions took 14 min; a
partition's whole or release run 14 to 17 min and a top's 39 to 44 min.
After the stop, make rebuilt revision B's changes, views and GDS in 2
min.

2. Verdicts
===========

The last line of each run is copied below, in the order in which they
ran.

::

    SIGNOFF PASS npa_part-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_part-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL npa_top-a (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL npa_part-b (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL npa_part-b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS npa_part-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_part-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN npa_top-b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL npa_top-b (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The first line of each pair is the whole run with ``--record``, the
second the release run in its own folder (``build/signoff/NAME.release``).
A run with ``--record`` writes its figures to ``runs/signoff.csv`` and
does not compare them, so its record check is not applicable; the
release run compares them and passes. The two npa_part-b lines in the
middle are the runs before change 1 was mended.

The tops' drop is the only check that fails. It is open in the whole
runs under the 'tool:' rows of ``signoff/pending``, and a release run
accepts no open row, so it fails there:

::

    FAIL  ir           0 of 2 items passed, 2010 s
            fail drop/VDD: 5.0665 % (at most 2), 31.9 mV at u_part1 (312.852, 58.608) [open: tool: ...]
            fail drop/VSS: 5.5425 % (at most 2), 34.9 mV at u_part1 (312.66, 58.606) [open: tool: ...]

Revision B's top reads 5.0667% VDD and 5.5427% VSS at the same nodes.

The command joins each partition's supply at a single node on M1 in its
middle, so the partition's whole current (87.4 mW, 139 mA) crosses a
point that the layout does not have. The own checks of section 4 stand
in for it.

3. Change 1 and the goal on rerouted nets
=========================================

Change 1 touches 22 nets: the 12 new nets between its spare cells and
the 10 nets that gain or lose a pin. On part-30, whose M5 straps stand
every 1.488 um, the router moved the wires of 270 other nets to make way
for them, and the sign-off's count of rerouted nets read 282 against the
configuration's goal of 80 (the earlier run part-b-01, with straps every
2.976 um, read 33). The router takes sound wires in as they are but may
move them; holding every wire but the touched nets' FIXED during the
route, and ROUTED again after it, leaves them in place. Change 1 then
routes in 7 s without a violation, and the flow reads +107.8 ps and
+87.0 ps into the valid registers of lanes 0 and 1 (before the mend:
+110.4 and +85.4 ps), with setup +35.3 ps and hold +9.6 ps at FF over the
whole partition, as before. Change 2 at the top moved no other net (40
nets, all its own) and keeps its route.

The goals of the two changes then read as in the following table.

========================  ===========  ===========  =============  ==================
Configuration             cells added  cells moved  cells resized  nets rerouted
========================  ===========  ===========  =============  ==================
npa_part-b, first run     0            0            0              282 (at most 80)
npa_part-b                0            0            0              22 (at most 80)
npa_top-b                 0            0            0              40 (at most 100)
========================  ===========  ===========  =============  ==================

4. Own checks and XOR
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
top drop at the bumps                         1.79% VDD, 1.57% VSS        1.79% VDD, 1.57% VSS
drop over both levels, worst stack            2.26% VDD, 2.14% VSS        2.26% VDD, 2.14% VSS
============================================  ==========================  ==========================

The skew between talking flops is 43.0 ps against 42.4 ps, from
``u_eng1.u_merge.part0_q[146]`` into ``u_eng1.u_merge.sum_q[205]`` on
the two halves of the tree's root; it stays listed in
``signoff/pending`` (row pairs_npa_top). That miss stopped ``make
checks`` and ``make checks-b`` before flat timing, the top's drop and
the drop over both levels, so those three ran afterwards in the same
checkout with the same targets (``make -k flat-timing check-top-ir
check-ir-sum`` and the ``checks-b-`` forms); ``make signoff`` now runs
the own checks with -k (commit 62bdd20). The top's drop reads each
partition at 87.4 mW, the power of its own whole run; the top's own
cells take a default activity of 0.1 a cycle (section 6).

The XOR of every layer below M1 found no differing shape in npa_part
(22 s) or npa_top (127 s).

5. Main figures
===============

The main figures of the whole runs are given in the following table.
Setup is at SS and hold at FF, each the worst over func and shift; the
power is over each level's sustained window, the top's with each
partition at its own run's power.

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

The cell area is in um2 and leaves out the SRAMs and, at the top, the
partitions. The partition's workload window runs from 2153.1 to 4129.8
ns of its own bench's workload run (2,331 cycles), the top's from
13368.3 to 15374.7 ns of the top bench's (both channels in sector beside
both solves). The top's drop figures are the command's single node per
partition ('tool:' rows); the own checks are in section 4.

6. Not run
==========

- The first whole run of npa_top-b was stopped before its end, when
  change 1 was mended; its figures are not used.
- Revision A's four runs were not repeated at commit c652ac8, because
  nothing that they read had changed.
- The command's DRC ran on 36 of the partition's 108 windows and 171 of
  the top's 852, as it draws them; the rest of each layout was not
  checked by it in this run.
- The own top drop check loads the top's own cells at a default activity
  of 0.1 a cycle (77.4 mW), not at the top bench's window, where they draw
  about 21 mW.
