.. ==========================================================================
.. part-07-sustained-drop.rst: drop at the sustained workload, B margins
.. ==========================================================================

==========================================================================
part-29, part-30, top-19, top-20: drop at the sustained workload
==========================================================================

1. Power windows
================

Until run signoff-all-01 the partition's power came from the top bench's
whole workload run, in which the lanes are gated or idle for most of the
time, and gave 67.9 mW. Each level's power is now taken over a window of
its worst sustained activity, which its workload run prints as ``FIGURE
sustained_from_ns`` and ``FIGURE sustained_to_ns``. The partition's own
bench, now its main bench, holds every lane sampling in every cycle of a
long sector for 2,331 cycles (2153.1 to 4129.8 ns). The top bench ends
its workload with both channels in sector for 2,366 cycles while both
solves run (13368.3 to 15374.7 ns).

The partition's power and drop are given in the following table, from
``signoff run --only power,ir`` on each layout.

=================================  ==========  =========  =========  ===========================
Layout and workload                Power       Drop VDD   Drop VSS   Run folder
=================================  ==========  =========  =========  ===========================
part-28, top bench, whole run      67.9 mW     0.94%      0.90%      signoff-part-a-05
part-28, partition sectors runs    79.2 mW     1.07%      1.02%      part-s-ir
part-28, partition workload, all   86.1 mW     1.16%      1.10%      h1 release run
part-29, partition sectors runs    79.4 mW     0.58%      0.53%      grid-p1
part-29, sustained window          86.9 mW     0.63%      0.58%      p-win1
=================================  ==========  =========  =========  ===========================

2. Cause and grid fix
=====================

The worst points on part-28 were the VDD pins of lane 1's taps SRAM and
the VSS pins of its row SRAMs, 3.4 mV below the cells around them. The
solver's current map shows each SRAM drawing through the M4 bars of its
supply pins from the M5 straps on either side of its middle: 0.45 mA in
a 1.38 um stretch of a 0.096 um bar at 0.487 ohm a square is 3 mV. With
straps every 2.976 um, 1.0 to 1.6 um of bar lay between a strap and an
SRAM's middle, and the M2 rails ran 1.4 um to the nearest strap.

The M5 strap pitch is halved to 1.488 um (part-29). Every SRAM then has
a strap of each rail within 0.75 um of its middle, the rails run half as
far, and the top's M8 straps cross twice as many straps, so the feed
points (``make sources``) grow from 567 VDD and 594 VSS to 1,134 and
1,188. At the sustained window the worst point moves to lane 0's taps
SRAM at 0.63% VDD. The top's via stacks double with the feed points, and
the top still routes with no violation.

3. Margins for revision B
=========================

The new grid changed the partition's routing. On part-29 the top bit of
L0 had 51.4 ps (lane 0) before change 1 and the change missed by 12.8 ps
into the valid register (run part-b-02), and change 2 on the new top
missed by 35.5 ps at ``u_eng0.u_tap2``, whose nearest spares stood 17 um
away (run top-b-02). Revision A now holds these paths short of the
period through placement and both repairs: 90 ps on the paths into bit
31 of each lane's L0 and 80 ps on those through the eight tap carry-ins
(specification, section 11.4). Each stage's report is taken without the
exceptions. The results are given in the following table.

=======================================  ==============  ==============
Setup slack at SS (flow)                 part-29/top-19  part-30/top-20
=======================================  ==============  ==============
partition, revision A                    +32.4 ps        +35.3 ps
L0 bit 31 before change 1, lane 0 / 1    +51.4 / +62.7   +151.3 / +137.6
into the valid register after change 1   -12.8 / -2.8    +110.4 / +85.4
partition, revision B                    -12.8 ps        +35.3 ps
top, revision A                          +29.1 ps        +30.3 ps
worst tap after change 2                 -35.5 ps        +26.5 ps
top, revision B                          -35.5 ps        +15.3 ps
hold at FF, partition / top (A)          +7.6 / +9.1     +9.5 / +9.8
=======================================  ==============  ==============

4. Top drop
===========

The own check ir_npa_top with each partition at its sustained power
(86.9 mW) reads 1.80% VDD at ``u_eng0.u_coef_ram`` and 1.55% VSS on
top-19, against 1.79% and 1.57% on top-17 at 67.9 mW: the doubled via
stacks spread the partitions' current over the M8 straps, so the top
grid needs no change. The top's drop at a partition's stacks is 1.62%
VDD and 1.55% VSS, which with the partition's own 0.63% and 0.58% gives
2.25% and 2.14% against 3% (check-ir-sum). The figures of the final
layouts are in run signoff-all-02.

5. Not checked
==============

The partition's layout was not judged at placement with the drop
check, because the flow reaches the routed database in four minutes.
The top's own cells take the own check's default activity of 0.1 a
cycle, not the top bench's window.
