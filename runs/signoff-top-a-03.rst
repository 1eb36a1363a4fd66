.. ==========================================================================
.. signoff-top-a-03.rst: whole sign-off of revision A's top
.. ==========================================================================

=====================================================
signoff-top-a-03: whole sign-off of npa_top-a, top-17
=====================================================

1. Run
======

The top of run top-17, with core_clk from the middle of the north edge
and the logic behind the tap carry-ins kept, ran every check as variant
a of its configuration (``signoff run signoff/npa_top.toml --record``),
after the partition's PASS (signoff-part-a-05), with the bump feed
points of the specification, section 11.7. It took 25 min beside a CI
rehearsal.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.8302 % (at most 2), 36.7 mV at u_part1 (312.108, 58.608)
            fail drop/VSS: 6.9427 % (at most 2), 43.7 mV at u_part1 (311.916, 58.606)
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL npa_top-a (not signed off): 28 passed; failed: ir

3. Diagnosis of the drop
========================

The check's voltage file holds each partition's supply as a single
terminal on M1 at the partition's middle, which takes the partition's
whole 67.9 mW (108 mA). The four partitions are the four worst
terminals (0.5933 V to 0.5952 V); every other terminal of the top,
cells and SRAMs, stays at 0.620231 V or above, a drop of 1.55%. The
partition draws its current through 567 via stacks a rail spread over
its straps, and its own drop is judged in its own run (0.94%). The
check therefore counts the partition's current through a point that the
layout does not have, and the row stands in ``signoff/pending`` as a
'tool:' row. The own check ``ir_npa_top`` (``make check-top-ir``), which
joins each partition at every via stack, gives 1.79% VDD and 1.57% VSS
at the ch0 coefficient SRAM on top-17, against 2.0%.

4. Figures
==========

The main figures are given in the following table.

===================================  ==================
Figure                               Value
===================================  ==================
setup slack (worst, func SS)         +25.0 ps
hold slack (worst, shift FF)         +8.4 ps
power, four partitions included      320.1 mW
mutants caught, all and control      29 of 30, 18 of 20
line and branch coverage             100%, 100%
die area                             82,754.3 um2
===================================  ==================

The run ended FAIL, because ``signoff/pending`` held no row for the
drop when it ran; the 'tool:' row was added after it. Nothing else was
left out.
