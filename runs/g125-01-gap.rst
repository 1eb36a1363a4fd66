.. ==========================================================================
.. g125-01-gap.rst: revision B's released layouts at the grade's clocks
.. ==========================================================================

==================================================================
g125-01-gap: the gap of revision B's routed layouts at 800 ps
==================================================================

1. Question
===========

How far revision B's released layouts (part-b-04 and top-b-04) are from
the 1.25 GHz grade, and in which classes of paths, before anything is
changed: the step that decides whether the grade needs RTL changes or
only a new placement and routing at the shorter period.

2. Run
======

The routed layouts of part-b-04 and top-b-04 were built again from
commit d5ed0de on this machine (``make all revision-b``, 5 minutes); the
four routed DEFs have the SHA-256 sums below, and building them again
after the grade's floorplan and margin settings were added to the flow
gave the same sums::

    9d695e217b0f83bdfc01bcf88378fad8c58b167c5430be762290f1782dc0ef3b  npa_part/6_final.def
    38847218b145c45e6dc4c42255737a1b0dd27d0c439922d22ac115acb3e9aedb  npa_top/6_final.def
    03da5a079eb0038118b92f502d7683d29abbd2a283024ad8e1753608e542844d  npa_part_b/6_final.def
    cd42481d86deb381ff77a19ba65cf042784259ce0894440ef83007f272b422cb  npa_top_b/6_final.def

``make grade-gap`` times them in the open timer at SS in func, with the
routed netlists and their extracted parasitics, under the grade's
constraints (core_clk 800 ps, axi_clk 1600 ps, the port delays at the
specification's picoseconds, 25 ps setup uncertainty and 5% OCV), in
three sessions: the partition alone, the top alone with revision B's
partition views, and the strip flat with the partition's netlist and
parasitics in each of its four places (``scripts/gap_timing.tcl``). It
lists every endpoint whose worst setup path fails, and
``scripts/gap_classes.py`` puts each into the first class whose rule it
meets.

3. Result
=========

==========  =============  ==============  ==================
Session     Setup WNS      Setup TNS       Failing endpoints
==========  =============  ==============  ==================
partition   -12.0 ps       -32.0 ps        7
top         -31.7 ps       -361.9 ps       45
flat        -31.7 ps       -489.2 ps       73
==========  =============  ==============  ==================

The failing endpoints by class (count, worst slack):

==========================================  ==============  ==============  ==============
Class                                       Partition       Top             Flat
==========================================  ==============  ==============  ==============
accumulate loop with change 1               none            none            none
lag products and whitening                 7, -12.0 ps     none            28, -12.0 ps
SRAM read paths                             none            none            none
merge add of the read-back                  none            8, -17.0 ps     8, -17.0 ps
solver: reciprocal, Levinson chain, store   none            31, -31.7 ps    31, -31.7 ps
LMS update                                  none            none            none
read-back and tap wires across the strip    none            none            none
AXI paths (port s_axi_wvalid, axi_clk)      none            6, -25.5 ps     6, -25.5 ps
other ports                                 none            none            none
==========================================  ==============  ==============  ==============

- Lag products and whitening: ``g_lane[1].u_lane.u_lag.sum_q[96]`` into
  ``products_q[119]`` (-12.0 ps), and ``u_inputs.half_q`` into the lag
  sums (-5.8 ps); the same seven endpoints in each of the four
  partitions make the flat 28.
- Merge add: ``u_eng0.u_merge.part1_q[42]`` into ``sum_q[82]``
  (-17.0 ps), the released top's worst flat path (+30.4 ps at 847.4 ps)
  less the 47.4 ps.
- Solver: ``u_eng0.u_solver.ring[0][53]`` into ``snap_status[3]``
  (-31.7 ps) and ``ring[0][29]`` into ``coef_write_data[32..42]`` (-13 to
  -15 ps), the store of a turn's results.
- AXI: the input ``s_axi_wvalid`` (930 ps outside) into
  ``u_axi.request_write_data[12]`` (-25.5 ps) and five address and state
  registers.
- The accumulate loop, the SRAM read paths, the LMS update and the wires
  across the strip fail nowhere: the loop kept the 90 ps that revision A
  held for change 1 (specification, section 11.4), and the strip's wires
  had the 47.4 ps in hand.

4. Decision
===========

Every failing path is inside one level and short of the period by at
most 31.7 ps, 4% of it; none is a wire across the strip or the loop.
Placement, sizing and the threshold mix at 800 ps can close that much,
so the grade starts without RTL changes: revision B's RTL is
synthesized, placed and routed anew with the grade's constraints on the
released outline and pins (run g125-02). An RTL change would be made
only for a class that the new layout still fails.
