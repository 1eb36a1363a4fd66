.. ==========================================================================
.. top-08-talking-skew.rst: the partitions' clock pins levelled on revision A
.. ==========================================================================

====================================================================
top-08: skew between talking flops, partition pins levelled (top-22)
====================================================================

1. Defect
=========

On top-21 (revision A) and top-b-06 (revision B) the skew between
talking flops of ``core_clk`` at the top read 49.4 ps and 49.3 ps
against 42.4 ps (specification, section 11.8), where top-20 had read
43.0 ps (record top-06-skew-branch). The test is the own check
``pairs_npa_top`` (``make check-pairs`` and ``make
checks-b-check-pairs``), which read 49.4 ps on a rebuild of main at
9d48556 on this machine::

    pairs_npa_top    core_clk: 52676 pairs, non-common 366.3 ps, skew 49.4 ps ...  FAIL
    pairs_npa_top      core_clk skew: u_eng0.u_coef.part_tw_valid$_DFF_P_/CLK u_part1/u_inputs.taps_write_q$_SDFF_PP0_/CLK

2. Cause
========

The pairs that cross a partition's edge on top-21, by the top's
registers that talk to each partition, are given in the following table
(flat, SS, mean arrivals at the clock pins with the late derate taken
out, from ``build/checks/pairs/pairs_all.txt``).

========================================  =========  ===============  ===============  ==========
Top registers -> partition                Pairs      Top arrival      Partition's      Worst skew
                                                     (ps)             registers (ps)
========================================  =========  ===============  ===============  ==========
u_eng0.u_coef.part_tw -> u_part0          71         420.2 to 421.9   374.0 to 379.9   47.9 ps
u_eng0.u_coef.part_tw -> u_part1          71         420.2 to 421.9   372.5 to 378.4   49.4 ps
u_eng0.u_lms, u_merge -> u_part0/1        58 each    402.9 to 405.0   372.0 to 379.4   33.1 ps
u_eng1.u_coef.part_tw -> u_part2          71         394.5 to 399.9   368.3 to 374.2   29.9 ps
u_eng1.u_coef.part_tw -> u_part3          71         394.5 to 399.9   378.8 to 384.7   19.4 ps
u_reset.part_reset_n -> each partition    175-196    385.5 to 409.5   up to 392.6      33.0 ps
========================================  =========  ===============  ===============  ==========

(``part_tw`` stands for the partition write registers ``part_tw_valid``,
``part_tw_addr`` and ``part_tw_data``.) The partitions' port registers,
registered next to their pins, arrive 15 to 50 ps before the top registers that talk to them. The tree
builder balances the top's registers against a partition's clock pin
plus the latest latency inside it (the view's clock tree paths), while
the port registers sit near the earliest: on the routed partition their
mean latency at SS is 247.2 ps (243.0 to 251.6 ps over 374 registers)
against 248.6 ps (242.7 to 259.2 ps) over all 4,270
(``build/npa_part/abstract/npa_part_port_latency.txt``). On top-21 the
builder's own spread then put u_eng0's coefficient write registers, on
leaves ``clkbuf_leaf_0`` and ``clkbuf_leaf_1``, 17 ps after the rest of
the engine's partition registers, and those pairs passed the limit. No
step of revision A's flow held these pairs; the step that levels each
partition's clock pin with its talking registers ran only for the
grade's top (record g125-03-skew-and-drop).

3. Change
=========

Revision A's top now takes the three levelling steps that the grade's
top takes, with the port latencies of revision A's routed partition
(``scripts/port_latency.tcl``, written to
``build/npa_part/abstract/npa_part_port_latency.txt`` and given to the
cts and route stages as ``FLOW_PART_PORT_LATENCY``):

1. cts stage: each partition's clock pin takes BUFx2 delay cells, one
   at a time and three at most, each kept only where it lowers the
   largest skew between the partition's port registers and the top
   registers that exchange data with it;
2. route stage, on the first extracted wires: the registers that drive
   a partition's reset take the delay cells that lower their largest
   skew to the partition's registers and the register before them;
3. route stage, on the first extracted wires: each leaf that drives
   merge registers takes the delay cells that lower the largest skew
   between its registers and their partners.

The steps hold every pair between a top register and a partition, so
u_eng1's coefficient write registers into u_part2 and u_part3 as well
as u_eng0's. Revision B is built from the new revision A as before
(``make revision-b``), so both revisions take the same tree.

4. Runs
=======

Seed 1 is the flow's own placement (the layout kept); seed 2
(``FLOW_PLACE_SEED=2``) is a second placement of the same netlist, run
in a folder of its own to judge the change on a placement that it was
not made on. Figures are the flow's final stage (setup at SS, hold at
FF) and the own check ``pairs_npa_top``.

====================================  ==============  ==============  ==============
Figure                                top-21          top-22          top-22s2
                                      (before)        (seed 1)        (seed 2)
====================================  ==============  ==============  ==============
delay cells at the partition pins     --              1, 1, 1, 1      0, 0, 0, 0
delay cells at the reset registers    --              0, 0, 1, 0      0, 1, 1, 1
delay cells on merge leaves           --              0               0
skew between talking flops            49.4 ps         35.2 ps         37.1 ps
  top registers and partitions        49.4 ps         35.2 ps         23.9 ps
  top registers among themselves      38.4 ps         35.2 ps         37.1 ps
  inside a partition                  16.6 ps         16.5 ps         16.6 ps
latency not shared                    366.3 ps        363.7 ps        377.5 ps
setup, flow                           +28.6 ps        +14.1 ps        +33.8 ps
hold, flow                            +8.5 ps         +10.2 ps        +9.9 ps
cells                                 53,670          52,645          53,316
====================================  ==============  ==============  ==============

The clock stage of top-22 reads (delay cells, skew to the farthest
partner with and without them)::

    clock: u_part0: 330 top registers talk to it, at 428.9 ps on average; 1 delay cells, skew to the farthest 19.6 ps (53.5 ps without)
    clock: u_part1: 330 top registers talk to it, at 430.3 ps on average; 1 delay cells, skew to the farthest 24.9 ps (58.7 ps without)
    clock: u_part2: 330 top registers talk to it, at 423.6 ps on average; 1 delay cells, skew to the farthest 12.1 ps (41.2 ps without)
    clock: u_part3: 330 top registers talk to it, at 423.1 ps on average; 1 delay cells, skew to the farthest 25.4 ps (28.8 ps without)

and its route stage puts one cell before ``u_reset.part_reset_n[2]``
(42.9 ps to 23.0 ps). The coefficient write pairs of both engines, by
partition (worst skew):

=======================  ========  ========  ========
Pairs                    top-21    top-22    top-22s2
=======================  ========  ========  ========
u_eng0 -> u_part0        47.9 ps   5.2 ps    16.6 ps
u_eng0 -> u_part1        49.4 ps   7.9 ps    11.6 ps
u_eng1 -> u_part2        29.9 ps   23.0 ps   17.9 ps
u_eng1 -> u_part3        19.4 ps   33.2 ps   17.7 ps
=======================  ========  ========  ========

On top-22 the worst pairs, at 35.2 ps, run from
``u_eng1.u_lms.part_tgt_tap`` into ``u_part3``'s target registers and
from ``u_reset.core_reset_n`` into ``u_eng0.u_regs.rs_rdata``; on
top-22s2 from ``u_reset.core_reset_n`` into ``u_reset.part_reset_n[3]``
(37.1 ps). No pair is within 4 ps of the limit on top-22. The cts
stage's hold repair inserted 738 buffers, against 1,160 on top-21; the
cause of the difference was not traced.

Setup in the flow fell from +28.6 ps to +14.1 ps; the worst paths are
inside u_eng1's and u_eng0's merge (``part0_q`` and ``part1_q`` into
``sum_q``), not across a partition's edge. Seed 2 reads +33.8 ps. The
layout kept is seed 1, the flow's own placement: choosing a placement
because it reads better would hide a flow that holds on one placement
of two.

A second build of top-22 from the same committed scripts, after their
comments were changed, gave a byte-identical DEF (md5 ``42642df3...``
for revision A, ``21f68103...`` for revision B).

5. Revision B on top-22 (runs top-b-07a and top-b-07)
=====================================================

``make revision-b`` built the B partition as before (part-b-05,
unchanged) and the B top from top-22 (run top-b-07a): +10.7 ps of setup
and +10.2 ps of hold in the flow, no router violation, 94 spare cells
used. Its whole sign-off run failed one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 245 (at most 220)

Comparing the routed DEFs' NETS sections net by net (a one-off script,
not kept in the tree), 249 nets of top-b-07a differ from
top-22 in their wires: 195 whose connections the two changes alter and
54 untouched neighbours that the router moved (among them a clock leaf
net). On top-21 the same changes had cost 218. Revision B's top change
now holds every untouched net's wires FIXED while it routes (the rule
that the partition's change 1 already keeps, ``keep_neighbours`` in
``flow/eco/common.tcl``), run top-b-07: 54,731 nets held, 194 nets
differ from top-22, none without a changed connection, no router
violation. The touched nets route round
the held wires, which costs change 2's worst tap 6.5 ps: setup in the
flow is +6.9 ps at SS (+10.7 ps on top-b-07a) and hold +10.2 ps.

Change 1 on top-b-07, setup at SS in the flow before and after the
change (ps):

==========================  =============  =============
Path                        u_eng0         u_eng1
==========================  =============  =============
L0 write pins 41:33         138.2, 136.7   271.6, 235.2
normalization               74.2, 74.2     67.7, 67.8
==========================  =============  =============

The merge's prefix tree takes 37 cells in engine 0 and 35 in engine 1,
as on top-b-06; the farthest lies 4.5 um (engine 0) and 3.2 um (engine
1) from the nearest sum register of bits 41:33 (cell origins in the
routed DEF). The normalization's three cells lie 3.2 to 5.1 um and 0.6
to 12.1 um from the nearest normalization register. Change 2 takes
spare groups up to 16.5 um from a carry-in's first load, with at least
+6.9 ps of setup into the taps (u_eng0, group 102). The check
``pairs_npa_top`` on revision B's netlists reads as on revision A,
35.2 ps: the metal-only changes leave the tree alone.

6. Proofs, layers and own checks
================================

``make equiv-top`` proves top-22's routed netlist equal to revision A's
RTL. ``make equiv-b`` proves revision B's partition netlist (part-b-05)
and top netlist (top-b-07) equal to the patched RTL and refuses revision
A's at both levels (the top's proofs run again on top-b-07 after the
held-neighbour route). ``make xor-b``: no shape below M1 differs at
either level, on top-b-07a and again on top-b-07. ``make
grade-generated-check``: the grade's generated files stay as committed
(top-22's pins and partition places are top-20's). ``make sources``
writes the committed feed and bump points unchanged.

Own checks of revision A (``make -k checks``, top-22), every one passed:

::

    scan_npa_top     19 chains of 78 to 4148, 25312 of 25312 flops   PASS
    slvt_npa_top     6.9% of 52645 cells (L 6758, R 42261, SL 3626)  PASS
    slvt_overall     12.8% of 154969 cells                           PASS
    pairs_npa_top    core_clk: 52676 pairs, non-common 363.7 ps, skew 35.2 ps   PASS
    pairs_npa_top    axi_clk: 122 pairs, non-common 52.5 ps, skew 2.0 ps        PASS
    flat_timing      setup 15.0 ps (func SS), hold 9.6 ps (func FF)  PASS
    ir_npa_top       VDD 9.1 mV 1.45%, VSS 8.7 mV 1.38%              PASS
    ir_spread_npa_top VDD 10.8 mV 1.71%, VSS 10.3 mV 1.63%           PASS
    ir_sum_npa_top   VDD 2.34% (u_part1 1.71+0.63), VSS 2.22%         PASS

``make handoff`` wrote 22 views of each revision. The top's LEF of both
revisions is byte-identical to that of top-21, and so to release 1.2's;
the partition's views of revision A are unchanged.

Own checks of revision B (``make -k checks-b``, top-b-07), every one
passed:

::

    scan_npa_top     19 chains of 78 to 4148, 25312 of 25312 flops   PASS
    reset_x          0 of 10 control outputs unknown in 400 cycles   PASS
    slvt_npa_top     6.9% of 52645 cells                             PASS
    util_npa_part    61.8% of 9347 um2, 660 spare cells placed       PASS
    pairs_npa_top    core_clk: 52676 pairs, non-common 363.7 ps, skew 35.2 ps   PASS
    flat_timing      setup 7.3 ps (func SS), hold 9.6 ps (func FF)   PASS
    ir_npa_top       VDD 9.1 mV 1.45%, VSS 8.7 mV 1.38%              PASS
    ir_sum_npa_top   VDD 2.34% (u_part1 1.71+0.63), VSS 2.22%         PASS

7. Sign-off
===========

signoff 1.6d, one run at a time, in the build folder of the layouts
above. The first whole run of ``npa_top-a`` failed its level check
(``npa_part: no run of its own has judged this GDS``) and, with no
partition power, read 48.4 mW and passed the drop check; it is not
counted. Both partitions' GDS files had been written again, the same
but for the date in their header, by a second build that shared the
partition folder with the seed 2 run (section 4), so each partition's
whole run was made again ahead of its top. The whole run of top-b-07a
(section 5) is not counted either.

===============================  =================================================================
Run                              Verdict (last line)
===============================  =================================================================
npa_part-a, whole, --record      SIGNOFF PASS, 28 passed (record not applicable)
npa_part-a, release              SIGNOFF PASS, 29 passed
npa_top-a, whole, --record       SIGNOFF OPEN, 28 passed; open: ir (record not applicable)
npa_top-a, release               SIGNOFF FAIL, 29 passed; failed: ir
npa_part-b, whole, --record      SIGNOFF PASS, 29 passed
npa_top-b, whole, --record       SIGNOFF OPEN, 29 passed; open: ir
npa_top-b, release               SIGNOFF FAIL, 30 passed; failed: ir
npa_part-b, release              SIGNOFF PASS, 30 passed
===============================  =================================================================

The partitions' figures written by ``--record`` equal those already in
``runs/signoff.csv``. Figures of the tops:

===========================  ============  ============
Figure                       npa_top-a     npa_top-b
===========================  ============  ============
setup slack (worst corner)   +20.0 ps      +14.9 ps
hold slack (worst corner)    +10.0 ps      +10.0 ps
setup at TT                  --            +172.6 ps
nets rerouted (goal 220)     --            190
cells added, moved, resized  --            0, 0, 0
power at SS                  398.0 mW      398.0 mW
===========================  ============  ============

The drop check's 'tool:' rows were tried again on both tops and read as
before: 5.066% VDD and 5.542% VSS at ``u_part1`` (312.852, 58.608).
The command's current file again puts 67.6 mA through the 54 stacks of
the row at y = 58.97 um and 0.24 mA through the bottom row, and its
voltage file reads 0.598084 V at the partition's terminal. Every other
check and bar passed at both revisions.

8. Not run
==========

The grade was not rebuilt or signed off again and stays deferred.
``make signoff`` as one command was not run; its runs were made one by
one as listed above, in the same build folder.

9. CI rehearsal
===============

``.ci/run`` on a clean clone of commit fe4266a with an empty HOME:
``ci: 77 passed, 0 failed`` (the grade's job ``22 passed, 0 failed``),
80 minutes, exit 0; it rebuilt top-22 and read 35.2 ps. Again on commit
00eb116, after revision B's held-neighbour route: ``ci: 77 passed, 0
failed`` (grade 22 passed), 70 minutes, exit 0. Last on commit fddf660,
which adds the documents and records of this round: ``ci: 77 passed, 0
failed`` (grade 22 passed), 62 minutes, exit 0.
