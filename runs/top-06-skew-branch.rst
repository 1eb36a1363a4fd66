.. ==========================================================================
.. top-06-skew-branch.rst: port register branch against talking-flop skew
.. ==========================================================================

=============================================================
top-18: a clock branch for the port registers, not adopted
=============================================================

1. Cause
========

On run top-17 the skew between talking flops reads 40.6 ps against the
42.4 ps limit (specification, section 11.8). ``make check-pairs
PAIRS_NEAR=5`` lists 38 pairs within 5 ps of the limit, and every one
runs from ``u_eng1.u_coef.part_tw_data[*]`` into the taps input
registers (``u_inputs.taps_data_q[*]``) of ``u_part2`` and ``u_part3``::

    pairs_npa_top    core_clk: 52672 pairs, non-common 362.4 ps, skew 40.6 ps ... PASS
    pairs_npa_top      core_clk skew: 38 within 5.0 ps of 42.4 ps
    pairs_npa_top        40.6 ps, split clkbuf_2_2_0_core_clk/Y at 111.5 ps
    pairs_npa_top          launch  u_eng1.u_coef.part_tw_data[17]$_DFF_P_/CLK at 419.2 ps
    pairs_npa_top          capture u_part2/u_inputs.taps_data_q[17]$_DFF_P_/CLK at 378.6 ps

The arrivals of the worst pairs, at SS and without derate, are given in
the following table.

=====================================  ==========  ===============================
Pin                                    Arrival     Clock path
=====================================  ==========  ===============================
``u_part2`` clock pin                  167.3 ps    ``clkbuf_2_2_0``, ``clkbuf_3_3``
``u_part3`` clock pin                  169.0 ps    ``clkbuf_2_2_0``, ``clkbuf_3_4``
taps input flops behind those pins     378 to 381  partition tree, 209 to 215 ps
``part_tw_data[17]`` and 21 more bits  417 to 419  ``clkbuf_10_11``, 2 leaves
the other 42 bits                      393 to 402  41 on ``clkbuf_10_5``
=====================================  ==========  ===============================

The 64 registers stand together at x = 546 to 555 um, y = 106 to 116 um,
in the east end region 5 to 14 um east of ``u_part3``'s clock pin
(540.8, 48.4) but 60 um north of it, and about 100 um from ``u_part2``'s
pin in the channel between the two partitions. Their two sub-branches
part at level 7 of a 12-level tree, and their leaves differ by up to
26 ps at the same place. The tree builder also sets the whole top about 10 ps after the
partitions' flops (engine registers 362 to 420 ps against 375 to 393 ps),
because it balances to the partition model's clock tree paths. The
worst latency not shared, 362.4 ps, runs from
``u_eng1.u_coef.coef_data[*]`` (419.4 ps, east half) into ``u_part1``
(pin at 174.4 ps, west half), parting at the root buffer.

The same tree on the placement of seed 2 (section 2) gives
45.4 ps, and there the worst pair lies inside the top: from
``u_reset.core_reset_n`` at 322.8 ps to ``u_eng0.u_regs.rs_rdata[26]``
at 368.2 ps. The reset registers talk to registers all over the strip,
so the spread of the builder's own tree limits them as well.

2. Attempts
===========

Every attempt takes the engine registers with a port into a partition or
from one (526 for each engine: ``u_merge.part0_q`` and ``part1_q``,
``u_coef.part_tw_*``, ``u_lms.part_tgt_tap``, ``u_merge.part_rb_*`` and
``u_accept.open_q``) onto one clock branch for each engine. The branch
hangs from the last net that the engine's two partition pins share and
has its own tree behind a driver. Delay cells (``BUFx4_ASAP7_75t_R``,
the last one sized down) bring it, by measurement at the clock stage,
to the middle of the arrivals of every register that its registers talk
to, with the partitions' flops taken 210.6 ps behind their pins (the
middle of the model's clock tree paths). The attempts differ in how the
rest of the tree is built.

1. The port registers leave the net before the tree is built, and the
   branch is added after.
2. As 1, and each partition pin also gets a driver behind the same
   net, with delay cells that bring its flops to the mean of the engine's
   own registers.
3. The builder lays out the whole tree as before. The port registers
   are then moved onto the branch, the emptied tree cells are removed,
   and partition pins that are early get delay cells.

The worst skew between talking flops by class of pair (flat, SS) is
given in the following table, for the original tree and the attempts.
Seed 1 is the placement of top-17, seed 2 the same flow with
``FLOW_PLACE_SEED=2``.

==========================  ======  ======  ======  ======  ======  ======  ======
Pair class                  Orig.   Orig.   1       2       2       3       3
                            seed 1  seed 2  seed 1  seed 1  seed 2  seed 1  seed 2
==========================  ======  ======  ======  ======  ======  ======  ======
port register, partition    40.6    22.7    14.8    13.0    15.4    18.1    29.1
port register, other top    24.6    41.5    41.6    43.7    39.7    44.5    46.8
other top, partition        29.2    31.2    38.9    35.7    62.9    49.0    67.1
top, top                    32.5    45.4    37.9    46.5    47.6    32.4    44.7
worst                       40.6    45.4    41.6    46.5    62.9    49.0    67.1
latency not shared          362.4   304.4   300.4   319.4   373.5   366.4   326.7
setup WNS, flow (ps)        +18.8   +28.7   +17.2   +22.0   +53.5   +1.1    +17.3
hold WNS, flow (ps)         +8.9    +9.0    +8.9    +9.6    +8.9    +8.3    +7.9
==========================  ======  ======  ======  ======  ======  ======  ======

The branch does what it was built for: the port registers come within
13 to 18 ps of the partitions' flops on seed 1. The limit then moves to
pairs that it does not cover, for two reasons.

* The delay cells are set on placement estimates. From the clock stage
  to the extracted flat netlists the builder's tree comes 28 to 30 ps
  earlier and a chain of delay cells only 4 to 13 ps, so the branch and
  the delayed partition pins land 15 to 25 ps late against the engine
  registers (attempt 3, seed 1: engines 396 to 399 ps on average, port
  registers 420 ps, partition flops 412 to 422 ps).
* The reset registers (``u_reset.core_reset_n``, ``part_reset_n[*]``)
  stay on the builder's tree and talk to both the engines and the
  partitions. Once the partitions move, ``part_reset_n`` against its
  partition's flops becomes the worst pair (67.1 ps on seed 2).

Attempt 3 on seed 2 reads::

    pairs_npa_top    core_clk: 52672 pairs, non-common 326.7 ps, skew 67.1 ps ... FAIL
    pairs_npa_top      core_clk skew: u_reset.part_reset_n[2]$_DFF_P_/CLK u_part2/g_lane[1].u_lane.u_grad.gradient_q[129]$_SDFF_PP0_/CLK

Removing the port registers before the tree (attempts 1 and 2) also left
the builder's tree of core_clk at 36 to 42 ps of skew at the clock stage
against 18.6 ps with them.

3. Result
=========

No attempt met the limit on both placements, so the clock stage stays
as it was. ``make final-top check-pairs flat-timing`` then repeats
top-17 exactly: 40.6 ps of skew and 362.4 ps of latency not shared,
setup +18.8 ps and hold +8.9 ps in the flow with no router violation,
and flat timing at +18.8 ps of setup (func, SS) and +8.8 ps of hold
(func, FF). ``make checks-selftest`` passes, the pair check refusing
its bad input. The work leaves two changes. ``make check-pairs
PAIRS_NEAR=M PAIRS_WORST=N`` lists the pairs within M ps of either limit and the N worst of each, with the split, the
branch and the partition pin arrival of each side. ``FLOW_PLACE_SEED``
sets the seed of global placement for a second placement on which to
judge a clock change.

The next attempt should set the delays on extracted wires in the routing
stage, where the builder's tree and the delay cells are timed alike, and
give the reset registers branches of their own under the same rule.

4. The final layout
===================

The partition's new grid and the margins kept for revision B (run
part-07-sustained-drop) gave a new top placement, top-20, with the tree
settings of top-17. There the skew between talking flops reads 43.0 ps
and the latency not shared 381.1 ps::

    pairs_npa_top    core_clk: 52675 pairs, non-common 381.1 ps, skew 43.0 ps ... FAIL
    pairs_npa_top      core_clk skew: 7 within 3.0 ps of 42.4 ps
    pairs_npa_top        43.0 ps, split clkbuf_0_core_clk/Y at 54.8 ps
    pairs_npa_top          launch  u_eng1.u_merge.part0_q[146]$_DFFE_PP_/CLK at 392.8 ps (... branch clkbuf_1_0_0_core_clk, top)
    pairs_npa_top          capture u_eng1.u_merge.sum_q[205]$_DFFE_PP_/CLK at 435.9 ps (... branch clkbuf_1_1_0_core_clk, top)

The worst pairs lie inside the top, between the two halves of the tree's
root (``u_eng1.u_merge``) and from ``u_reset.core_reset_n`` into
``u_eng0.u_regs.rs_rdata[*]`` (41.1 ps). Two settings of the builder
were tried on top-20 and both gave the same tree, cell for cell (skew at
the tree stage 25.2 ps, setup +5.7 ps there, 43.0 ps flat):

* a skew bound of 15 ps in place of 30 ps. The builder keeps back 46 ps
  for what cells, legalizing and routing may add, and reports that this
  takes up any bound below about 55 ps;
* no skew on purpose (``-useful_skew 0 -may_skew 0``). The builder
  reports that the tree was already balanced with none.

The builder's own spread therefore sets the figure, and the clock stage
stays as it was. The miss is listed in signoff/pending under
``pairs_npa_top`` with its figure.

5. Not checked
==============

Revision B's top was not rebuilt on any of these layouts, and neither
sign-off nor the equivalence check was run on them. Only the final
layout is kept in the build. Attempt 1 was not measured on seed 2.
