.. ==========================================================================
.. part-06-frozen-outline.rst: both levels on the frozen outline
.. ==========================================================================

=========================================================
part-25 to part-28, top-12 to top-14: the frozen outline
=========================================================

1. Cause
========

The first routed partition (run part-24) stood at 67.2% utilization
against 62%, because hold repair (2,426 buffers, 714 of them ending on
scan inputs), the clock tree and the port and repair buffers grow its
cell area by 14% after the floorplan, which the outline did not count.

2. Fix
======

The outline now counts that growth (specification, section 11.1), and
the core keeps its area whatever its height. The wider core changed the
routing across the SRAM columns, whose only horizontal tracks are in
the north band and the south channel:

* part-25 (channel 8.64 um, core 85.10 x 112.32 um) stopped at global
  route with 18 gcell edges short of horizontal tracks, every one in the
  south channel at the edges of the SRAM columns;
* part-26 (channel 10.80 um) routed, but its whole sign-off run
  (signoff-part-02) found four nets routed about 200 um round the
  columns, with up to 555 ps of slew against 320 ps;
* part-27 repaired on slew misses too and ended at -132.5 ps of setup,
  because every reroute sent other nets round the columns;
* part-28 (channel 12.96 um, core 81.65 x 114.48 um) read +31.4 ps with
  no slew miss at its first extraction.

The top follows the partition's size without a change of its own, but
top-13 routed with 5.2 ps of hold short at FF on a core_clk to axi_clk
path that the global routes had passed, so the top's route stage now
repairs on extracted wires as the partition's does (top-14).

3. Results
==========

The figures are given in the following table, from the flow's reports
(setup at SS, hold at FF, func) and the own checks (``make checks``).

=============================  ======================  ======================
Figure                         part-24 / top-11        part-28 / top-14
=============================  ======================  ======================
partition die                  79.92 x 112.32 um       83.38 x 116.64 um
partition utilization, routed  67.2%                   61.2%
partition setup, hold          +22.0 ps, +11.9 ps      +31.4 ps, +8.8 ps
partition cells                25,722                  24,651
strip die                      678.7 x 113.1 um        704.6 x 117.5 um
top setup, hold                +19.4 ps, +9.0 ps       +21.5 ps, +10.3 ps
top cells                      51,878                  52,099
router violations              0, 0                    0, 0
flat timing setup, hold        +12.7 ps, +9.0 ps       +3.3 ps, +8.8 ps
SLVT share overall             12.0%                   11.3%
top core_clk skew, insertion   62.0 ps, 527-589 ps     72.9 ps, 498-571 ps
top drop at the bumps          not run                 1.74% VDD, 1.46% VSS
=============================  ======================  ======================

Both levels' last netlists are proved equal to the RTL
(``make equiv-part equiv-top``), the scan shift passes through all 19
chains of the final netlists, and the four-state reset check passes.

4. Not met
==========

The top's clock skew and insertion delay still miss the specification's
limits of 42.4 ps and 400 ps (section 11.8), and stand in
``signoff/pending``. Flat timing keeps only 3.3 ps of setup slack at SS,
against 34.7 ps inside the partition alone (signoff-part-03).
