.. ==========================================================================
.. part-06-frozen-outline.rst: both levels on the frozen outline
.. ==========================================================================

==================================================
part-25, part-26 and top-12: the frozen outline
==================================================

1. Cause
========

The first routed partition (run part-24) stood at 67.2% utilization
against 62%, because hold repair (2,426 buffers, 714 of them ending on
scan inputs), the clock tree and the port and repair buffers grow its
cell area by 14% after the floorplan, which the outline did not count.

2. Fix
======

The outline now counts that growth (specification, section 11.1). Run
part-25 on the wider core (85.10 x 112.32 um) stopped at global route
with 18 gcell edges short of horizontal tracks, every one in the south
channel at the edges of the SRAM columns, where the wires between the
lane halves pass. The channel was then made one step of the y grid
taller (10.80 um). The core keeps its area, so it became taller and
narrower. The top follows the partition's size without a change of its
own.

3. Results
==========

The figures are given in the following table, from the flow's reports
(setup at SS, hold at FF, func) and the own checks (``make checks``).

=============================  ======================  ======================
Figure                         part-24 / top-11        part-26 / top-12
=============================  ======================  ======================
partition die                  79.92 x 112.32 um       85.10 x 114.48 um
partition utilization, routed  67.2%                   61.6%
partition setup, hold          +22.0 ps, +11.9 ps      +35.6 ps, +12.8 ps
partition cells                25,722                  25,588
strip die                      678.7 x 113.1 um        691.6 x 115.3 um
top setup, hold                +19.4 ps, +9.0 ps       +17.9 ps, +3.2 ps
top cells                      51,878                  51,152
router violations              0, 0                    0, 0
flat timing setup, hold        +12.7 ps, +9.0 ps       +15.0 ps, +9.6 ps
SLVT share overall             12.0%                   13.5%
top core_clk skew, insertion   62.0 ps, 527-589 ps     68.0 ps, 486-554 ps
=============================  ======================  ======================

The routed partition holds 2,049 hold buffers, against 2,426 before.
Both levels' last netlists are proved equal to the RTL
(``make equiv-part equiv-top``), the scan shift passes through all 19 chains of the
final netlists, and the four-state reset check passes.

4. Not met
==========

The top's clock skew and insertion delay still miss the specification's
limits of 42.4 ps and 400 ps (section 11.8), and stand in
``signoff/pending``.
