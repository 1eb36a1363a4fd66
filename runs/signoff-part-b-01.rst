.. ==========================================================================
.. signoff-part-b-01.rst: whole sign-off of revision B's partition
.. ==========================================================================

==========================================================
signoff-part-b-01: whole sign-off of npa_part-b, part-b-01
==========================================================

1. Run
======

The partition with change 1 on its spares (run part-b-01, revb-01) ran
every check as variant b of its configuration (``signoff run
signoff/npa_part.toml -D variant=b --record``): revision B's RTL from
``make rtl-b``, its own synthesized netlist as reference, the benches
with ``+rev=B`` and the carry run, and a frozen start at revision A's
routed DEF that keeps base layers, placement, pins and outline. It took
13 min.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS npa_part-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Figures
==========

The main figures are given in the following table.

===================================  ==================
Figure                               Value
===================================  ==================
setup slack (func, SS)               +26.0 ps
hold slack (func, FF)                +9.1 ps
power (top's sustained workload)     67.94 mW
static drop, worst rail              0.94% (VDD)
cells added, moved, resized          0, 0, 0
nets rerouted                        33
mutants caught, all and control      27 of 30, 19 of 20
line and branch coverage             100%, 100%
===================================  ==================

The sign-off's worst setup (+26.0 ps) lies 8.7 ps above the flow's worst
(+17.3 ps, into lane 0's valid register). Nothing was left
out.
