.. ==========================================================================
.. trial-change1-01.rst: change 1 tried on the routed partition
.. ==========================================================================

=====================================================
trial-01 and trial-02: change 1 on routed spares
=====================================================

1. Run
======

``make trial-change1`` applied change 1 of the B-stepping to a copy of
the routed partition, with the six cells of the spare group nearest each
lane's valid register: NOR2 and NAND2 on the adder's top operand bits,
an inverter on the old valid input, a NOR2, an AOI21 and the group's
AO22 last, so that the sum bit passes one gate. The script checks the
new next state against valid AND NOT carry by simulation of 256
patterns a lane (it refused a trial with lane 1 wired to lane 0's
operand), and routes only the touched nets. It takes 10 s.

2. Results
==========

The figures are setup slack at SS in func, from the trial's own report,
in the following table.

=====================================  ==================  ==================
Figure                                 trial-01 (part-24)  trial-02 (part-28)
=====================================  ==================  ==================
lane 0 into the valid register         +7.2 ps             +17.3 ps
lane 1 into the valid register         -10.2 ps            +18.4 ps
lane 0 L0 top bit, before and after    +60.4, +39.8 ps     +74.7, +38.9 ps
lane 1 L0 top bit, before and after    +57.8, +4.4 ps      +72.3, +34.2 ps
router violations after                0                   0
=====================================  ==================  ==================

Excerpt of the report of trial-02:

::

    Lane 1: g_lane[1].u_lane.u_acc.sum_valid_q$_SDFF_PP0_
      setup slack at SS in func (ps)         before    after
      into sum_valid_q                        250.4     18.4
      worst L0 path                            72.3     34.2
      delay from sum[31] (ps)                           45.8
    Worst setup path at SS after: 17.3 ps, g_lane[0].u_lane.u_acc.take_d1_q$_DFF_P_/QN
        to g_lane[0].u_lane.u_acc.sum_valid_q$_SDFF_PP0_/D
    Router violations after: 0

3. Diagnosis
============

On part-24, lane 1's valid register stood 51 um from the adder's top
bit, against 24 um in lane 0, and the long wire from the sum bit cost
the adder's own output 53 ps. On the frozen outline both lanes keep
their margin. Other mappings were tried on part-24 in scratch runs and
none left lane 1 positive (best -5.0 ps). The trial netlist of part-24
was proved equal to a scratch copy of the RTL with change 1, and unequal
to revision A, by the equivalence checker. That proof needs the checker
without revision A's synthesis hints, which the project's prove step
always passes, so it is not part of the trial; the B-stepping's own
proof must run without them.
