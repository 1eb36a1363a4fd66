.. ==========================================================================
.. g125-03-skew-and-drop.rst: the grade top's tree, and the two drop models
.. ==========================================================================

=====================================================================
g125-03-skew-and-drop: skew between talking flops at 800 ps; drop sum
=====================================================================

1. Skew between talking flops
=============================

1.1 Question
------------

At 800 ps the skew between talking flops is held to 40.0 ps (5% of the
period, specification section 11.8). The grade's first routed top
(record g125-02-layouts) measured 53.0 ps with the own check
``pairs_npa_top`` (flat netlists of both levels with their parasitics,
SS, every endpoint's worst setup path); 72 pairs were over 40 ps:

==================================================================  =====  ========
Pairs (launch -> capture)                                           Count  Worst
==================================================================  =====  ========
u_eng0.u_coef.part_tw_data[*] -> u_part1/u_inputs.taps_data_q[*]    59     50.5 ps
u_eng0.u_lms.part_tgt_tap[*] -> u_part1/u_inputs.target_q[*]        6      43.1 ps
u_eng0 taps, request and address registers -> u_part1 inputs        5      49.9 ps
u_eng0.u_merge.part1_q[105] -> u_eng0.u_merge.sum_q[158]            1      53.0 ps
==================================================================  =====  ========

The top registers that talk to a partition arrive at 391 to 445 ps, and
u_part1's port registers at 378 ps (clock pin 155.9 ps plus 222 ps
inside). The tree builder balances the top's registers against a
partition's clock pin plus the latest latency inside it
(``max_clock_tree_path`` of the partition's view, about 250 to 260 ps at
SS), while the partition registers that talk to the top are its port
registers, registered next to the pins and reached earlier: on the
routed grade partition their mean latency is 228.2 ps (223.6 to
234.0 ps) against 232.3 ps (223.6 to 244.8 ps) over all its 4,270
registers (``scripts/port_latency.tcl``, open timer, SS, extracted,
mean of early and late arrival). The merge pair lies on the two halves
of the tree's root.

1.2 What was changed
--------------------

Rather than a branch of its own for the port registers or the builder's
settings (record top-06-skew-branch), the grade's top tree is levelled to
the registers that talk across it, in three steps, each on the
grade's top alone (the released tops take none of them, and their DEFs
stayed byte-identical):

1. Tree stage: each partition's clock pin takes delay cells (BUFx2,
   one at a time, three at most), each kept only where it lowers the
   largest skew between the partition's port registers (clock pin plus
   223.6 to 234.0 ps) and the top registers that exchange data with it.
2. Routing stage, on the first extracted wires: the registers at the
   top that drive a partition's ``rst_n`` talk to all its registers
   (clock pin plus 223.6 to 244.8 ps) and to the register before them;
   each takes the delay cells that lower its largest skew to those.
3. Routing stage, on the first extracted wires: each leaf clock net that
   drives ``u_eng*.u_merge`` registers takes the delay cells, after its
   leaf buffer, that lower the largest skew between any register on it
   and any register it talks to. The next repair round routes the
   cells.

1.3 Runs
--------

Seed 1 is the flow's own placement; seed 2 (``FLOW_PLACE_SEED=2``) is a
second placement of the same netlist, run in a folder of its own.

=====  =====================================================================  =========  =========
Run    Tree as built                                                         Seed 1     Seed 2
=====  =====================================================================  =========  =========
t-01   released tree stage, no levelling (record g125-02-layouts)            53.0 ps    not run
t-02   step 1 by means (pin cells until the port mean meets the top's mean)  41.8 ps    not run
t-03   t-02 with step 2 at the tree stage, by means                          49.9 ps    not run
t-04   t-02 with step 2 at the tree stage, least largest skew                41.8 ps    not run
t-05   t-02 with step 2 on extracted wires                                   39.1 ps    48.1 ps
t-06   step 1 by means, each cell kept only where it helps; step 2           54.9 ps    39.3 ps
t-07   t-06 with step 3 ahead of step 2                                      46.6 ps    39.3 ps
t-08   t-07 with step 1 by the least largest skew (final)                    46.6 ps    39.3 ps
=====  =====================================================================  =========  =========

- t-02: the four partitions took one cell each; u_part1's port
  registers moved from 42.8 ps before to 14.0 ps before the top's mean.
  The 70 pairs into u_part1 fell under 40 ps; the worst pairs were
  ``u_reset.part_reset_n[1]`` (391.4 ps) into u_part1's gradient
  registers (433.2 ps), 41.8 ps.
- t-03: the reset registers' cells overshot (one cell moves a flop's
  clock by about 27 ps) and ``u_reset.core_reset_n`` into
  ``part_reset_n[0]`` became 49.9 ps.
- t-04: at the tree stage no reset cell helped (18 to 22 ps), yet the
  routed pair was 41.8 ps: the two halves of the root part by about
  23 ps once the wires are extracted, as the 28 to 30 ps of record
  top-06-skew-branch said. Step 2 therefore runs on extracted wires.
- t-05 passed on seed 1 (39.1 ps), but on seed 2 step 1's rule put a cell
  before u_part1 for a gap of 0.6 ps and left it 28.2 ps the other way
  (48.1 ps, ``u_eng0.u_lms.part_tgt_tap`` into u_part1).
- t-06 keeps a cell only where it helps: seed 2 passes (39.3 ps) and
  seed 1 takes a second cell before u_part1, which brings the means
  closer but leaves the merge pairs at 54.9 ps.
- t-07 and t-08: one cell on each of the four merge leaves lowers their
  worst pair from 52.5-54.3 ps to 42.9-44.8 ps; a second cell makes it
  worse, because each leaf holds registers whose partners lie about 85 ps
  apart. t-08 takes the same cells as t-07 on both seeds, and its routed
  DEFs are identical to t-07's.

The final flow (t-08) gives, on seed 1, 46.6 ps between
``u_regbus.channel[*].up_payload`` registers and from
``u_regbus.channel[*].down_payload`` into ``u_eng0.u_merge.part1_q``,
registers that share the merge leaves, and 39.3 ps on seed 2. The
latency not shared stays within 400 ps (391.3 ps and 321.0 ps). The
routed top of seed 1 has +11.6 ps setup and +10.2 ps hold (flow,
extracted) and passes the flat timing check (+11.8 ps setup, +4.3 ps
hold); that of seed 2 +17.7 ps and +10.0 ps (flat +18.1 ps and +4.3 ps).

The axi_clk paths of the final layouts, flat at SS in the open timer
(the session of ``scripts/gap_timing.tcl`` with ``find_timing_paths``
into, from and out of the axi_clk registers): +23.1 ps into them (from
``s_axi_awvalid`` into ``u_axi.request_write_data[3]``), +32.9 ps from
them (``u_axi.request_address[15]`` into
``u_regbus.channel[1].down_payload[40]``) and +190.7 ps to the AXI
outputs; the 94.8 ps that axi_clk loses are met (review G5).

1.4 Decision
------------

The grade keeps the flow's own placement (seed 1); the skew between
talking flops is a listed miss, ``pairs_npa_top_g125`` in
``signoff/pending``, at 46.6 ps. A placement chosen because it passes
would hide a tree that passes on one placement of two. What limits it:
the merge registers of an engine come out on both halves of the root
and share leaves with register-bus registers; levelling whole leaves
after the tree is built cannot serve both. The next attempt is to give
each engine's merge and register-bus registers leaves of their own
before the tree is built (the registers grouped by the tree builder's
cluster settings or a clock net of their own per engine), judged again
on both placements.

2. Drop over both levels: the stricter of two models
====================================================

The review of release 1.2 found that the top's own drop check joins each
partition's terminal by 1 mOhm to a node at every one of its 1,134 VDD
and 1,188 VSS stacks, which ties the stacks together as if the
partition's grid had no resistance between them and lets the current
take the stacks nearest the bumps. A second own check,
``ir_spread_npa_top`` (``make check-top-ir-spread``), runs the same
script on the same inputs (routed DEF, the kit's resistances, feed
squares as wide as the strap, the command's power run, each partition
at its own run's power) in the router's solver with the partition's
abstract uncut, which spreads the partition's current along its pin
straps (record top-07-drop-cause, step x5). ``ir_sum_npa_top`` now takes
at each partition and rail the larger of the two models' drops at the
partition's terminal and adds the partition's own worst drop.

Revision A, on this machine (power run ``signoff run signoff/npa_top.toml
--only power``, 398.3 mW; the partition's drop from ``signoff run
signoff/npa_part.toml --only ir``):

====================================  =========  =========
Check                                 VDD        VSS
====================================  =========  =========
ir_npa_top (pins cut at the stacks)   1.45%      1.38%
ir_spread_npa_top (router's solver)   1.71%      1.64%
partition's own drop (command)        0.63%      0.58%
ir_sum_npa_top (stricter + own)       2.34%      2.22%
====================================  =========  =========

The sum's figures are at u_part1 on both rails and come from the spread
model; the limit is 3%. Revision B, run the same way afterwards (its
top's power run with ``-D variant=b --only power``, its partition's
``--only ir``, ``make checks-b-check-top-ir``, ``-check-top-ir-spread``
and ``-check-ir-sum``), reads the same four rows: 1.45%/1.38%,
1.71%/1.64%, 0.63%/0.58% and 2.34%/2.22%.

The check refuses a sum that only the spread model puts over the limit
(``tests/cases/top_ir_sum_low.txt`` with the high case as the spread
figures, in ``make checks-selftest``).
