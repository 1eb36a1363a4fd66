.. ==========================================================================
.. top-07-drop-cause.rst: the top's static drop, command against own check
.. ==========================================================================

==================================================================
top-07-drop-cause: why the command reads 5% where the check read 2%
==================================================================

1. Question
===========

On the layouts of signoff-all-02 (top-20, each partition at its whole
run's 87.4 mW) the sign-off command's drop check of npa_top-a reads
5.07% VDD and 5.54% VSS at u_part1 (record signoff-top-a-04), and the
own check of that release read 1.79% and 1.57% (1.63% at u_part1's
terminal). Both run OpenROAD's ``analyze_power_grid`` on the same
layout, so the difference had to be found before either figure could
stand. The command's files are those of signoff-top-a-04, which ran the
power and drop steps of ``signoff run signoff/npa_top.toml --only ir``
in a folder of its own: its solver script and its ``ir/VDD.voltage.csv``
and ``ir/VDD.current.csv``. The own check of release 1.1 ran in the
router's own solver on ``6_final.odb``.

2. One input at a time
======================

Each row below changes one input of release 1.1's own check (script of
commit 93e4184) towards the command's, and the last rows change the
solver. All ran on the same top-20 database; the figures are the worst
drop of any terminal.

====  ==================================================================  =========  =========
Step  Own check with                                                      VDD        VSS
====  ==================================================================  =========  =========
x0    release 1.1 as it stood                                             1.789%     1.573%
x1    the command's resistances, in ohms a square and a cut               1.915%     1.749%
x2    feed squares as wide as the M9 strap (1.6 um) instead of 0.04 um    1.759%     1.511%
x3    the command's instance powers (398.3 mW, not 454.3 mW)              1.598%     1.540%
x4    the command's database, written from the DEF                        1.789%     1.573%
x5    x1, x2 and x3 together                                              1.710%     1.635%
y5    x5 in the command's solver (openroad), on the command's database    5.022%     5.312%
====  ==================================================================  =========  =========

- Resistances: the router's session had already set M1 to M7 and every
  cut to the kit's values from the platform's ``setRC.tcl``; the two
  differ only on M8 and M9, which the kit leaves out: 0.336 and 0.356
  ohm a square from the check's ``set_layer_rc``, 0.401 (M7's) in the
  command. This moves the figure by 0.13 points.
- Layout: x4's voltage file is byte-identical to x0's (same SHA-256), so
  the DEF and the database hold the same grid and abstract.
- Feeds and load move the figure by less than 0.2 points each.
- The solver alone moves it from 1.71% to 5.02%, with every input the
  same.

3. The two solvers' networks
============================

Both solvers wrote their network as a SPICE deck (``write_pg_spice``)
after x5 and y5. For u_part1 on VDD (138.7 mA):

- The router's solver spreads the partition's current over its pin
  straps: 25,758 current sources of 5.4 uA on M5 nodes of the 54 VDD
  straps, at 477 heights every 0.24 um from the bottom to the top of the
  partition.
- The command's solver puts the whole 138.7 mA on one terminal node,
  ``ITermNode_M1_312852_58608``, at the mean position of the
  partition's pins, and joins it by 1 mOhm to one node on each of the
  54 straps, the node nearest the terminal, all in the row y = 58.608
  um::

      R1027990 ITermNode_M1_312852_58608 Node_M5_273420_58608 R=1.000000e-03
      R1027991 ITermNode_M1_312852_58608 Node_M5_274908_58608 R=1.000000e-03
      ...   (54 links, every one at y = 58608)
      I52723 ITermNode_M1_312852_58608 0 DC 1.387e-01

  The partition's current therefore enters its straps in one row across
  its middle and runs along the 0.12 um M5 straps (3.86 ohm a micron)
  to the stacks above and below that row.

The command's own current file shows the same. The current through the
54 stacks (M5 to M6 cuts) of each row of u_part1, from
``ir/VDD.current.csv`` of signoff-top-a-04:

==========  ==========  ==========  ==========
Row y (um)  Current     Row y (um)  Current
==========  ==========  ==========  ==========
4.97        0.24 mA     64.37       25.15 mA
26.57       2.13 mA     69.77       5.32 mA
48.17       4.43 mA     75.17       1.63 mA
53.57       19.04 mA    96.77       1.21 mA
58.97       67.61 mA    112.97      1.21 mA
==========  ==========  ==========  ==========

Half of the partition's current (67.6 of 138.7 mA) crosses the one row
of stacks next to the terminal's row, and the stacks of the bottom row
carry 0.24 mA, where the partition's cells draw along the whole height
of the straps (its own run judges that part). All of it reaches the
terminal's row along the 108 M5 segments next to it (138.7 mA in all),
for example::

    M5,273.4200,53.5700,M5,273.4200,58.6080,7.802e-04
    M5,273.4200,58.6080,M5,273.4200,58.9700,2.507e-03

The voltage file puts the terminal 23 mV below the top's cells beside
the partition::

    u_part1,VDD,M1,312.8520,58.6080,0.598081
    u_part1_11403,VDD,M1,269.5950,51.3000,0.621405

4. Cause
========

The layout that the command is given is the routed one: its database,
written from the DEF with the partition's abstract, gives the own
check the same voltages as ``6_final.odb`` (x4), the abstract's 54 VDD
and 54 VSS M5 straps are those of the routed partition, and the top's
1,134 VDD and 1,188 VSS stacks land on them. The resistances, feeds and
load account for less than a fifth of a point. The difference lies in
the command's solver, which joins a hardened block's supply terminal to
a single node of each of its pin shapes, the node nearest the
terminal's mean position, so a partition's whole current enters its
straps in one row across its middle. The command misreads a correctly
given layout; the rows ``npa_top-a:ir`` and ``npa_top-b:ir`` stay
'tool:' rows with this evidence.

The earlier reason on those rows (one node on M1 in the middle) named
the terminal's position as printed; the network shows 54 links in that
row instead of one, and the effect is the same.

5. The own check that stands in
===============================

``scripts/top_ir.tcl`` now reads what the command reads, in the
command's solver:

- the routed DEF with the kit's LEFs, the SRAMs' and the partition's
  abstract (run by openroad, which reads the DEF as the command does);
- the kit's resistances as ohms a square and a cut (``setRC.tcl`` at
  each layer's minimum width), with M8, M9, V9 and Pad at the layer
  below, as the command gives them;
- the points of ``signoff/npa_top_sources.toml``, each a square as wide
  as the M9 strap under it;
- each instance's power from the command's power run of the same layout
  (``power/instances.tsv``), each SRAM with the limits' ``macro_mw`` on
  top, each partition at its own run's power.

It differs in one thing: the partition's abstract is a run-time copy
whose supply pins are cut into the pieces under the top's M8 straps
(``scripts/cut_block_pins.py``: 1,134 VDD and 1,188 VSS pieces), so that
the solver joins the terminal at each stack. With the abstract as it is
(``make check-top-ir TOP_IR_CUT=0``), the check reads as the command:

===========================================  ==================  ==================
Check on top-20, the command's power run     VDD                 VSS
===========================================  ==================  ==================
command (signoff-top-a-04)                   5.067%, u_part1     5.543%, u_part1
own check, abstract as it is (z0)            5.327%, u_part1     5.541%, u_part1
own check, pins cut at the stacks (z1)       1.446%, SRAM        1.377%, SRAM
===========================================  ==================  ==================

On VSS the check with the abstract as it is equals the command within
0.12 mV at every one of the 1,099,492 terminals. On VDD it reads up to
3.0 mV lower than the command over the partitions' middle (1.6 mV at
u_part1) and within 0.3 mV elsewhere; solving both nets in the other
order, or giving every supply net its voltage before either is solved,
changes nothing, and the cause was not found. The difference is on the
strict side and is listed here as a weakness of the stand-in.

With the pins cut, the worst terminal on both rails is the SRAM
``u_eng0.u_coef_ram.u_macro`` (132.8, 106.4), and the partitions'
terminals read 0.73 to 1.01% VDD and 0.57 to 0.72% VSS.

6. Grid
=======

No grid change follows: with the fault taken out, the top's grid holds
1.45% and 1.38% against the 2.0% share, with the command's
resistances, feeds and load. The layouts of release 1.1 stay as they
are, and revision B needs no rebuild.
