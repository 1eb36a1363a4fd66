.. ==========================================================================
.. signoff-part-03.rst: whole sign-off of the frozen partition
.. ==========================================================================

=====================================================
signoff-part-03: whole sign-off of npa_part, part-28
=====================================================

1. Run
======

The frozen partition of run part-28 (83.38 x 116.64 um) ran every check
at SS, TT and FF in func and shift, with the via-stack feed points under
the top's M8 straps of top-14 (567 on VDD, 594 on VSS), and recorded its figures in
``runs/signoff.csv`` (``--record``). It took 9 min 30 s with four cores.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  crossings    4 of 4 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  drc          3 of 3 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  power        3 of 3 items passed, 504 s
    OPEN  ir           0 of 2 items passed, 569 s
            fail drop/VDD: 0.94254 % (at most 0.75), 5.94 mV at g_lane[1].u_lane.u_taps.u_macro (78.332, 101.52) [open: ...]
            fail drop/VSS: 0.89587 % (at most 0.75), 5.64 mV at g_lane[1].u_lane.u_acc.u_row1.u_macro (48.244, 56.208) [open: ...]
    SIGNOFF OPEN npa_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.034714 hold_slack_ns=0.009115 power_mw=67.94
             die_area_um2=9725.0 utilisation_pct=61.2 wire_length_um=1.6409e+05

3. Diagnosis
============

Every check passes but the static IR drop, which is within the
partition's 1.0% of the revisited split (specification, section 11.7)
and stays open against the locked 0.75%. The worst drops now lie at the
lane-1 taps SRAM (VDD) and a lane-1 row SRAM (VSS), in the half that
the lane-0 figures of the earlier runs mirror.

4. Not run
==========

Antenna rules do not exist for the kit, no B-stepping variant has been
built, and the level check has no hardened block to judge here.
