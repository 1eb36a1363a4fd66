.. ==========================================================================
.. signoff-top-02.rst: whole sign-off of the top on the frozen outline
.. ==========================================================================

=================================================
signoff-top-02: whole sign-off of npa_top, top-14
=================================================

1. Run
======

The top of run top-14 (704.6 x 117.5 um, on the partition of part-28)
ran every check at SS, TT and FF in func and shift, with the bump feed
points of the specification, section 11.7 (28 pads a rail, 228 points
each), after the partition's own whole run (signoff-part-03), and
recorded its figures (``--record``). It took 31 min with four cores,
beside a CI rehearsal.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    OPEN  power        0 of 1 items passed
        error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                   with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    OPEN  levels       0 of 1 items passed
    figures: setup_slack_ns=0.026211 hold_slack_ns=0.010034 die_area_um2=82754
             wire_length_um=4.1899e+05 drc_violations=0 mutants_percent=96.7
    SIGNOFF OPEN npa_top (not signed off): 26 passed; open: power, ir, levels

The DRC deck ran on 171 of the die's 852 windows, drawn at random, and
LVS traced the GDS's metal to the cells' pins and the partitions' LEF
pins without looking inside them. The command's own clock figures for
the top's registers are 46.5 ps of skew and 570 ps of latency.

3. Diagnosis
============

* power and ir: the command stops on the macro power of the register
  files, which the top's limits give but the top's own layout does not
  hold ('tool:' rows). The own check of the top's grid at the bump
  points stands in: 1.74% on VDD and 1.46% on VSS against the top's 2.0%
  of the revisited split.
* levels: the partition's own run (signoff-part-03) is open on its IR
  drop.

Everything else passed, including the structure check with the AXI bits
that the register map leaves unread or constant, listed since
signoff-top-01.
