.. ==========================================================================
.. signoff-part-02.rst: whole sign-off of the partition's frozen outline
.. ==========================================================================

=====================================================
signoff-part-02: whole sign-off of npa_part, part-26
=====================================================

1. Run
======

The partition of run part-26 (frozen outline, 85.10 x 114.48 um) ran
every check at SS, TT and FF in func and shift, with the via-stack feed
points under the top's M8 straps (588 a rail), and
recorded its figures (``--record``). It took 13 min with four cores.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 5 pins over; worst load_slew8511/A 0.5545 ns (at most 0.32),
             load_slew8515/A 0.5413 ns (at most 0.32)
        fail drop/VDD: 0.93651 % (at most 0.75), 5.9 mV at
             g_lane[0].u_lane.u_acc.u_row2.u_macro (36.428, 82.272) [open: ...]
        fail drop/VSS: 0.90333 % (at most 0.75), 5.69 mV at
             g_lane[0].u_lane.u_acc.u_row1.u_macro (36.428, 54.048) [open: ...]
    figures: setup_slack_ns=0.043268 hold_slack_ns=0.011992 power_mw=68.07
             die_area_um2=9742.7 utilisation_pct=61.6 drc_violations=0
    SIGNOFF FAIL npa_part (not signed off): 25 passed; failed: electrical; open: ir

3. Diagnosis
============

Four buffer-to-buffer nets that the route stage's repair added across
the south channel were routed round the SRAM columns instead, about
200 um each, and their loads saw up to 555 ps of slew against 320 ps.
The flow's own electrical report of the final stage listed them, but its
repair rounds on extracted wires ran only on negative slack. With those
rounds also run on slew and load misses (run part-27), the first
extraction after detailed routing read -204 ps of setup and 24 slew
misses, and four rounds ended at -132.5 ps: the detours, not the repair,
were the cause. The south channel was then made 12.96 um tall (run
part-28), and the first extraction read +31.4 ps with no slew miss.

The IR drop is within the partition's 1.0% of the revisited split
(specification, section 11.7), and stays open against the locked 0.75%.
