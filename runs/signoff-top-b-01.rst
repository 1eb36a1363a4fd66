.. ==========================================================================
.. signoff-top-b-01.rst: whole sign-off of revision B's top
.. ==========================================================================

=======================================================
signoff-top-b-01: whole sign-off of npa_top-b, top-b-01
=======================================================

1. Run
======

The top with change 2 on its spares (run top-b-01, revb-01), on the
partitions of revision B, ran every check as variant b of its
configuration (``signoff run signoff/npa_top.toml -D variant=b
--record``): revision B's RTL, its own synthesized netlist as reference,
the benches with ``+rev=B``, the partition views of part-b-01 and a
frozen start at revision A's routed top. It ran after the partition's
PASS (signoff-part-b-01) and took 26 min.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN npa_top-b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

3. Figures
==========

The main figures are given in the following table.

===================================  ==================
Figure                               Value
===================================  ==================
setup slack (worst, func SS)         +10.0 ps
hold slack (worst, shift FF)         +8.4 ps
power, four partitions included      320.1 mW
cells added, moved, resized          0, 0, 0
nets rerouted                        42
mutants caught, all and control      29 of 30, 18 of 20
line and branch coverage             100%, 100%
===================================  ==================

The drop is open under the 'tool:' row ``npa_top-b:ir``, for the single
node per partition described in signoff-top-a-03; the own check gives
1.79% VDD and 1.57% VSS on top-b-01 with revision B's partition power.
Nothing else was left out.
