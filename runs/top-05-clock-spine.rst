.. ==========================================================================
.. top-05-clock-spine.rst: core_clk from the middle of the strip
.. ==========================================================================

=======================================================
top-15 to top-17: core_clk from the middle of the strip
=======================================================

1. Cause
========

In top-14 core_clk entered at the west edge. The trunk to ``u_part3``'s
clock pin ran about 540 um and to the east end region about 700 um, the
partitions' pins were reached 179 to 288 ps after the port, and the
top's registers, balanced to the partitions' flops behind those pins,
came out at 498 to 571 ps with 72.9 ps of skew (run top-14).

2. Fix
======

The core_clk pin moved to the middle of the north edge, over the channel
between ``u_part1`` and ``u_part2`` (x = 359.2 um). The partitions'
clock pins sit on their engine-side edges, so ``u_part1`` and ``u_part2``
lie 88 um from the pin and ``u_part0`` and ``u_part3`` 181 um, and the
farthest register of either end region about 360 um. The tree is built
of LVT buffers (BUFx8 to BUFx16f, a BUFx24 root) with sink clusters of
30. axi_clk stays on the west edge with the AXI pins and is balanced to
core_clk at the crossing registers as before. Synthesis also keeps the
eight tap carry-in nets apart for change 2 of revision B (top-16 only
repeats top-15 after a make fix, with the same DEF).

3. Results
==========

The figures at the tree stage (top registers, nominal delay, own check)
and after routing are given in the following table.

==============================================  =============  =============
Figure                                          top-14         top-16
==============================================  =============  =============
partition clock pins, arrival (SS, derated)     179 to 288 ps  91 to 105 ps
top registers, insertion (tree stage)           498 to 571 ps  366 to 428 ps
top registers, skew (tree stage)                72.9 ps        62.0 ps
talking pairs, latency not shared (flat, SS)    not measured   330.1 ps
talking flop pairs, skew (flat, SS)             not measured   49.9 ps
setup / hold WNS, routed (flow)                 +21.5 / +10.3  +16.7 / +8.5
==============================================  =============  =============

The latency that two talking registers do not share is at most 330.1 ps
(``u_eng1.u_merge.part0_q[100]`` to ``u_eng1.u_merge.sum_q[166]``),
inside the 400 ps that the OCV budget allows (specification, section
11.8). The skew between talking flops is 49.9 ps
(``u_reset.core_reset_n`` to ``u_eng0.u_coef.part_tw_valid``), over the
42.4 ps limit.

4. Attempts on the skew
=======================

The trees of three settings were compared at the tree stage, from the
same placement.

========================================  ===============================
Setting                                   Result
========================================  ===============================
``-distance_between_buffers`` 80, 150,    80: latest register 448.6 ps
250 um                                    (449.5 default), others equal
``-max_skew`` 15 ps in place of 30        skew 54.6 ps, insertion 406.6
                                          to 461.2 ps (worse)
centre pin, LVT buffers, clusters of 30   skew 53.5 ps at placement,
                                          62.0 ps at the tree stage
========================================  ===============================

The tree builder reports that its reserve for legalization and routing
(43 to 46 ps) takes up any limit under about 53 ps, so a lower bound
does not tighten the tree.

5. Run top-17
=============

Run top-17 keeps the logic behind the tap carry-ins as synthesis built
it (run revb-01), which moved placement and repair. Its flat figures
meet both limits: the latency not shared is 362.4 ps (limit 400 ps) and
the skew between talking flops 40.6 ps (limit 42.4 ps), from
``u_eng1.u_coef.part_tw_data[17]`` into ``u_part2``'s taps input
register. At the tree stage its own registers read 401.1 to 469.7 ps of
nominal insertion with 68.6 ps between the extremes, which the limits no
longer bound. The margin on skew is 1.8 ps, and top-16 missed by 7.5 ps
with the same tree settings, so the figure depends on placement.
