.. ==========================================================================
.. g125-02-layouts.rst: the grade's first layouts at 800 ps
.. ==========================================================================

==================================================================
g125-02-layouts: revision B's RTL placed and routed anew at 800 ps
==================================================================

1. Set-up
=========

Following record g125-01-gap, the grade starts from revision B's RTL
(``build/revb/rtl``, changes 1 and 2 in the logic) with no RTL change.
``make grade`` synthesizes each level with the grade's constraints
(``constraints/*_g125_func.sdc``, written by ``scripts/grade_sdc.py``:
core_clk 800 ps, axi_clk 1600 ps, port delays unchanged) and runs the
released levels' own layout scripts in ``build/npa_part_g125`` and
``build/npa_top_g125``, with two differences that the environment
selects:

- ``FLOW_RELEASED`` names ``flow/grade/LEVEL_released.tcl``, written by
  ``scripts/released_floorplan.py`` from the released routed DEFs: the
  partition takes the released die (83.376 x 116.640 um) instead of
  sizing its own, the top checks that its computed strip is the released
  one (704.592 x 117.450 um) and places the four partitions at their
  released origins, and every signal pin of both levels is moved to its
  released layer and rectangle after pin placement.
- The margins that revision A keeps for changes 1 and 2 (90 ps into bit
  31 of L0, 80 ps through the tap carry-ins, specification section 11.4)
  are not kept, because both changes are in the grade's logic, and the
  top's floorplan does not hold the carry-in logic as synthesized.

Revision A's and B's routed DEFs were built again after these changes
and are byte-identical to those of record g125-01-gap.

2. Partition (npa_part_g125)
============================

=========================  ===========================================
Figure                     Value
=========================  ===========================================
synthesized cells          20,527 (4,215 registers)
placed, setup WNS          +23.8 ps (SS, OCV, 25 ps uncertainty)
routed, setup / hold WNS   +22.6 ps / +4.3 ps (flow, extracted)
router violations          0
cells as routed            26,033 (SLVT 16.6%)
utilization                62.3% of 9,347 um2, 660 spare cells
clock tree                 24.7 ps skew, 235.9 to 260.6 ps insertion
=========================  ===========================================

Setup into the loop's registers on the routed partition (open timer,
extracted, SS): bit 31 of L0 +71.0 ps (lane 0) and +70.0 ps (lane 1);
the valid registers +54.3 ps and +43.0 ps. The loop closes in one cycle
at 800 ps without the 90 ps margin, as section 11.4's budget of about
645 ps foretold (review G4).

The whole sign-off run (``signoff run signoff/npa_part_g125.toml``, then
again with ``--record`` to write the grade's rows into
``runs/signoff.csv``): ``SIGNOFF PASS npa_part_g125: 28 passed`` (signoff
1.6d, 6 minutes). Excerpt of its report:

- ``slack setup/func/SS pass 0.02827 ns``, hold ``0.004026 ns``
- ``ir drop/VDD pass 0.66825 % (at most 1)``, ``drop/VSS 0.61651 %``
- ``power total pass 92.36 mW`` (workload, func, SS, 800 ps)
- ``mutants all 90 %`` (27 of 30), control 95% (19 of 20); coverage
  100% of 181 lines and 52 branches
- ``drc`` and ``lvs`` pass (the command's DRC draws windows, as for the
  released partition)

3. Top (npa_top_g125), first route
==================================

The first route used the released top's tree stage unchanged.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
placed, setup WNS          +45.6 ps
tree stage, setup / hold   +2.3 ps / +5.1 ps
routed, setup / hold WNS   +21.5 ps / +9.4 ps (flow, extracted)
router violations          0
cells as routed            52,243 (SLVT 13.4%)
flat timing (own check)    +22.7 ps setup (func SS), +4.3 ps hold (func FF)
skew, talking flops        53.0 ps against 40.0 ps (own check)
=========================  ===========================================

Its whole sign-off run with ``--record`` (19.5 minutes): ``SIGNOFF FAIL
npa_top_g125: 28 passed; failed: ir`` with ``drop/VDD: 5.3538 %`` and
``drop/VSS: 5.8567 %`` at u_part1 (312.852, 58.608), the terminal row of
the fault of record top-07-drop-cause; setup slack +24.6 ps, hold
+9.1 ps, power 421.7 mW. The drop is written down as the 'tool:' row
``npa_top_g125:ir``. The skew is the subject of record
g125-03-skew-and-drop, which changed the top's tree, so this layout is
not the grade's final one.

Equivalence (``make equiv-g125``): both levels EQUIVALENT, 31 s in all.
The pins of both routed levels match the released ones (``make
check-g125-pins``: 386 partition pins, 493 strip pins and 4 partition
places).
