.. ==========================================================================
.. revb-01.rst: revision B changes on the routed layouts
.. ==========================================================================

=====================================================
revb-01: changes 1 and 2 on routed spares
=====================================================

1. Runs
=======

``make revision-b`` applies change 1 to the routed partition of run
part-28 (``flow/npa_part/change1.tcl``, run part-b-01) and change 2 to
the routed top of run top-17 (``flow/npa_top/change2.tcl``, run
top-b-01), with the changed partition's views. Each script rewires free
spare cells only, routes the touched nets, refuses a result with a router
violation or with a cell added, removed or moved, and checks its new
logic by simulation of the netlist before routing. Change 1 takes 6 s and
change 2 about 15 s.

2. Change 1
===========

Change 1 is the trial script of run trial-02, unchanged in its logic: in
each lane the spare group nearest the valid register gives NOR2 and NAND2
on the adder's top operand bits, an inverter on the old valid input, a
NOR2, an AOI21 and the AO22 last. Twelve cells in all, 4.1 to 7.6 um
from the valid registers. Its results are given in the following table.

=======================================  ==========  ==========
Setup slack at SS (func)                 Lane 0      Lane 1
=======================================  ==========  ==========
into the valid register, after           +17.3 ps    +18.4 ps
L0 adder's top bit, before               +74.7 ps    +72.3 ps
L0 adder's top bit, after                +38.9 ps    +34.2 ps
=======================================  ==========  ==========

The partition's worst setup slack is +17.3 ps and hold +8.8 ps, with no
router violation. The netlist is proved equal to the patched RTL, and
revision A's netlist unequal to it (``make equiv-part-b``).

3. Change 2
===========

The carry-in of each tap's incrementer becomes the sign XOR the guard
bit. Both complements are at hand, the sign's at the input of the
inverter that drove the carry-in and the guard's at its register's QN,
so one spare group's NOR2 and AOI21 form AOI21(~s, ~g, NOR2(~s, ~g)),
sixteen cells for the eight taps. The old inverter is left without a
load.

The first form on run top-16 took an inverter and the group's AO22 and
passed the carry-in check, but the equivalence checker refused the
netlist with a counterexample at ``u_eng1.u_coef_ram.u_macro.wd_in[37]``
after 976 cycles. A simulation of the whole conversion against the
patched RTL showed that only ``u_eng1``'s third tap differed (values two
below or above the expected ones): placement's repair had rebuilt part of that tap's
carry chain from the sign, which equals the carry-in in revision A. Two
fixes followed. Synthesis keeps the eight carry-in nets apart, and the
floorplan now keeps the 591 cells behind them as synthesis built them
(run top-17). The change script checks the whole conversion, 8,192 cases
with the solver held in its store phase and magnitudes of 32,767 and
32,768 with the guard set. With the guard of one tap taken one bit low,
the script stopped with ``change2: u_eng0.u_tap3, sign 1, guard 1,
magnitude 32767: tap 8001, expected 8000``.

The kept cells cannot be resized, and the AO22 form left -6.5 ps of
setup on ``u_eng0``'s third tap. Choosing each engine's four groups
together, by the farthest group from a carry-in's first load, moved the
miss to the first tap (-4.8 ps). The two-stage NOR2 and AOI21 form from
the complements then left the results in the following table.

=====================================  ==========  ==========
Setup slack into the taps at SS        before      after
=====================================  ==========  ==========
u_eng0 taps 1 to 4                     +61.9 ps    +5.4 ps (worst)
u_eng1 taps 1 to 4                     +69.3 ps    +19.0 ps (worst)
top, worst                             +18.8 ps    +5.4 ps
=====================================  ==========  ==========

The netlist is proved equal to the patched RTL and revision A's netlist
unequal to it (``make equiv-top-b``). The worst path runs from the guard
register of ``u_eng0``'s first tap, whose SDFHx1 now drives the spare
group about 20 um away (143 ps clock to output).

4. XOR below M1
===============

``make xor-b`` compares every layer below M1 of revision A's and B's GDS
at each level: no shape differs at either level (11 s for the
partition, 81 s for the top).

5. Not done
===========

The guard register's long wire was not relieved: a stronger guard net
would need a spare buffer or a change of the guard register's loads,
which this revision does not take.
