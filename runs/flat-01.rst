.. ==========================================================================
.. flat-01.rst: flat timing inside u_part1
.. ==========================================================================

=====================================================
flat-01: the 3.3 ps of setup inside u_part1
=====================================================

1. Symptom
==========

Flat timing of part-28 and top-14 (both netlists linked, each level's
SPEF, func at SS) gave +3.3 ps of setup on a path wholly inside
``u_part1``, from ``g_lane[0].u_lane.u_acc.context_d2_q[2]`` to
``g_lane[0].u_lane.u_grad.gradient_q[95]``. The partition alone gives
+34.7 ps at its worst endpoint in sign-off, and +55.8 ps on this one.

2. Diagnosis
============

The top's tree is not the cause. Launch and capture share the whole of
the top's tree and the partition's tree down to ``clkbuf_2_0_0``, and the
clock reconvergence pessimism removal gave back exactly the difference
of the shared part (70.1 ps). The data path itself was 52.5 ps slower in
the flat session, spread over five full adders and majority gates in the
middle of the path, while the cells before and after matched the
partition alone to 0.1 ps.

For one of them the layout tool's own delay calculation and its timing
graph disagreed in the flat session, as the following lines show.

::

    report_dcalc  u_part1/_25389_  A ^ -> CON v   Table value = 26.86   Delay = 26.86
    report_edges  u_part1/_25389_  A -> CON       ^ -> v 0.77:37.27

The graph's figure was there before any parasitics were read and stayed
after the constraints, and a session that read the parasitics once
gave the same. The partition alone gives 26.86 on that arc. The same
netlists, parasitics and constraints in OpenSTA give 26.86 on the arc
and +93.8 ps on the endpoint.

3. Fix
======

Flat timing (``scripts/flat_timing.tcl``) runs in OpenSTA, the open tool
standing in for the step at which the layout tool was seen to fail. The
four sessions run side by side and take about 2 minutes together. The
partition's margin is not consumed at the top: the worst path of the
flat strip is the top's own.

=====================================  ==============  ==============
Flat timing, part-28 with top-14       layout tool     OpenSTA
=====================================  ==============  ==============
setup, func SS                         +3.3 ps         +21.5 ps
hold, func FF                          +8.8 ps         +8.8 ps
setup, shift SS                        +3875.1 ps      +3910.9 ps
hold, shift FF                         +8.8 ps         +9.9 ps
worst setup endpoint                   u_part1 grad.   u_eng0 merge
=====================================  ==============  ==============

The worst setup endpoint in OpenSTA is ``u_eng0.u_merge.sum_q[73]``,
the top's own worst path at +21.5 ps in the flow. Hold inside the
partitions is 8.8 ps flat, as in the partition alone.

4. Not checked
==============

The layout tool's fault was not reduced to a small case, and other
sessions that link a hierarchy in it (none in the flow) were not
examined.
