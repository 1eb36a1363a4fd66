.. ==========================================================================
.. signoff-part-a-05.rst: whole sign-off of revision A's partition
.. ==========================================================================

========================================================
signoff-part-a-05: whole sign-off of npa_part-a, part-28
========================================================

1. Run
======

The partition of run part-28 ran every check as variant a of its
configuration (``signoff run signoff/npa_part.toml --record``), against
the revised lock: drop limit 1.0%, goal die area 9,725.0 um2. The
partition bench's carry run joined its extra bench. It took 10 min.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS npa_part-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Figures
==========

The main figures are given in the following table.

===================================  ==================
Figure                               Value
===================================  ==================
setup slack (func, SS)               +34.7 ps
hold slack (func, FF)                +9.1 ps
power (top's sustained workload)     67.94 mW
static drop, worst rail              0.94% (VDD)
die area                             9,724.98 um2
mutants caught, all and control      27 of 30, 19 of 20
line and branch coverage             100%, 100%
===================================  ==================

The partition's own run of a layout unchanged since signoff-part-03
passes now that the limits carry the revisited split. Nothing was left
out.
