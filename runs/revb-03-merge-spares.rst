.. ==========================================================================
.. revb-03-merge-spares.rst: spare groups at the merge's L0 write
.. ==========================================================================

==============================================================
revb-03: spare groups at the merge, revision B's top closed
==============================================================

1. Defect
=========

Revision B's top (run top-b-05) missed setup at SS by 503.4 ps in the
flow and 481.6 ps at sign-off, on the L0 write of change 1's merge part:
the prefix tree that adds 2^33 to bits 41:33 between the sum registers
and the snapshot SRAM's data pins took spare groups 40 to 56 um away,
because revision A had none near the merge. The test is the whole and
release sign-off runs of ``npa_top-b``, which failed on that layout
(record revb-02-l0-unsigned).

All runs below were made on a new machine from commit 939536b and the
commits that follow it, with an empty build folder. The rebuilt
revision A (part-30, top-20) and revision B (part-b-05, top-b-05) came
out byte-identical to the recorded layouts (top DEF ``38847218...``,
partition DEF ``9d695e21...``; the top-b-05 flow again read -503.4 ps).

2. Spare groups at the merge
============================

Revision A's top now places, after global placement, 16 spare groups
beside each engine's merge, nearest first around the point halfway
between the sum registers of bits 41:33 and the snapshot SRAM's pins
``wd_in[41:33]`` (``flow/npa_top/spares.tcl``). The change is in the
base layers that both revisions share, and revision A's function is
unchanged (``make equiv-top`` proves its routed netlist equal to its
RTL). The grade, which has change 1 in its logic, gets none. Two forms
were laid out, each with revision B built from it:

============================================  ===================  ======================  ==============
Form                                          Top A                Top B                   B's L0 write
============================================  ===================  ======================  ==============
none                                          +30.3 ps (top-20)    -503.4 ps (top-b-05)    -482.9, -503.4
16 whole groups, every row, 1.5 groups apart  +8.3 ps (top-21a)    +4.9 ps (top-b-06a)     +204.3, +164.0
16 groups without the flop, every other row,  +30.0 ps (top-21b)   +19.0 ps (top-b-06b)    +225.1, +234.4
2 groups apart
============================================  ===================  ======================  ==============

Setup at SS in the flow's final stage; the last column gives engine 0
and engine 1. The first form packed 32 flops more onto the clock tree and the merge's rows, and revision A lost
margin over the whole merge and solver (its worst path became the merge's
field 3 adder, with 87 ps of clock skew against it). Change 1 needs no
flop, so the second form leaves it out, spaces the groups, and keeps
revision A's margin. It is kept. The prefix tree of each engine (37 and
35 cells) now lies within 3.2 um of the sum registers.

3. Port buffers
===============

The first whole sign-off run of the new revision A failed its
electrical check: ``port_buffers: 1 ports meet logic with no buffer or
pad between: ch0_det_bit[2]``. The clock tree stage's timing repair had
removed a buffer on that port's net and hung ``u_part1/det_bit[2]`` on
the port itself; the layout before it kept the buffer by chance. The
top now gives each input port's loads other than buffers a buffer of
their own after each repair (``top_port_buffers``,
``flow/npa_top/setup.tcl``), and the route stage stops if one is left.
On the clock tree stage it buffered seven ports (``ch0_det_bit[2]``,
``ch1_det_bit[0]``, ``[2]``, ``[3]``, ``ch1_det_sample[1]``, ``[9]``
and ``[21]``). These are runs top-21 and top-b-06:

===========================  ==========  ==========
Flow, final stage            top-21 (A)  top-b-06 (B)
===========================  ==========  ==========
setup WNS at SS              +28.6 ps    +20.5 ps
hold WNS at FF               +8.5 ps     +8.5 ps
cells                        53,670      53,670
L0 write, engines 0 and 1    +277.9,     +211.7,
                             +311.2 ps   +239.9 ps
normalization, engines       +79.2,      +79.2,
0 and 1                      +75.5 ps    +75.5 ps
worst tap (change 2)         +63.5 ps    +21.2 ps
===========================  ==========  ==========

4. Scan through the normalization
=================================

Revision B's own scan flush (``make checks-b-check-scan``) then failed
chain 17 of the top (29 of 64 bits wrong): on top-21 the buffer
``load_slew18402`` of ``u_eng1``'s ``lags_q[41]`` QN drives the
negation's gates and also ``u_eng1.u_solver.snap_status[3]``'s scan
input, and change 1 put the buffer's input on the constant 1. The proofs
and the gate-level simulation hold scan_en at 0 and did not see it. The
normalization's edit now keeps such a buffer's input and takes its loads
one by one (five pins on the constant in ``u_eng1``, two in ``u_eng0``),
and refuses any other gate that reaches both the normalization and
another register (``norm_loads``, ``flow/npa_top/change1.tcl``). The
flush then passes on every chain (25,312 of 25,312 flops). Top-b-06 is
the layout after this edit; its flow figures above are unchanged but
for the L0 write (+211.7 ps and +239.9 ps).

5. Proofs, layers and own checks
================================

``make equiv-b`` proves both revision B netlists equal to the patched
RTL and refuses revision A's against it; ``make equiv-top`` proves
revision A's top. ``make xor-b``: no shape below M1 differs, at either
level (npa_part 10 s, npa_top 64 s). The pins and the outline of top-21
are those of top-20 (the DEF's pin section is byte-identical), and the
grade's generated files stay as committed.

Own checks of revision A (``make -k checks``, top-21):

::

    scan_npa_top     19 chains of 78 to 4148, 25312 of 25312 flops   PASS
    slvt_npa_top     8.1% of 53670 cells                             PASS
    pairs_npa_top    core_clk: 52676 pairs, non-common 366.3 ps, skew 49.4 ps   FAIL (listed)
    flat_timing      setup 30.0 ps (func SS), hold 8.5 ps (func FF)  PASS
    ir_npa_top       VDD 9.1 mV 1.45%, VSS 8.7 mV 1.38%              PASS
    ir_spread_npa_top VDD 10.8 mV 1.71%, VSS 10.3 mV 1.63%           PASS
    ir_sum_npa_top   VDD 2.34% (u_part1 1.71+0.63), VSS 2.22%         PASS

The skew between talking flops is worse than on top-20 (43.0 ps): all
99 pairs over 42.4 ps now run from ``u_eng0.u_coef``'s partition write
registers, on leaves ``clkbuf_leaf_0`` and ``clkbuf_leaf_1`` at about
319 ps, into the tap input registers of ``u_part0`` and ``u_part1`` at
about 270 ps. It stays a listed miss, with the new figure.

Own checks of revision B (``make -k checks-b``, top-b-06):

::

    scan_npa_top     19 chains of 78 to 4148, 25312 of 25312 flops   PASS
    reset_x          0 of 10 control outputs unknown in 400 cycles   PASS
    slvt_npa_top     8.1% of 53670 cells                             PASS
    util_npa_part    61.8% of 9347 um2, 660 spare cells placed       PASS
    pairs_npa_top    core_clk: 52676 pairs, non-common 366.3 ps, skew 49.3 ps   FAIL (listed)
    flat_timing      setup 21.0 ps (func SS), hold 8.5 ps (func FF)  PASS
    ir_npa_top       VDD 9.1 mV 1.45%, VSS 8.7 mV 1.38%              PASS
    ir_spread_npa_top VDD 10.8 mV 1.71%, VSS 10.3 mV 1.63%           PASS
    ir_sum_npa_top   VDD 2.34% (u_part1 1.71+0.63), VSS 2.22%         PASS

``make handoff`` wrote 22 views of each revision. The top's LEF of both
revisions is byte-identical to that of release 1.2 (top-20, written
again from it for the comparison).

6. Sign-off
===========

signoff 1.6d, one run at a time, in the build folder of the layouts
above; partitions ahead of their tops. The first whole run of
``npa_top-a`` came before any run of ``npa_part-a`` on this machine and
failed its level check and, with no partition power, its recorded power
(48.9 mW against 398.3 mW), besides the port buffer of section 3; it is
not counted. The first runs of ``npa_part-b`` failed equivalence, size
and gate simulation because revision B's own synthesis
(``make synth-b-part synth-b-top``, a prerequisite of ``make signoff``)
had not been built; they are not counted either. The first whole run of
``npa_top-b`` (SIGNOFF OPEN, drop alone, +27.8 ps) was made on the
layout before the scan fix of section 4 and is replaced by the one
below.

===============================  =================================================================
Run                              Verdict (last line)
===============================  =================================================================
npa_part-a, whole                SIGNOFF PASS, 29 passed
npa_part-a, release              SIGNOFF PASS, 29 passed
npa_top-a, whole                 SIGNOFF OPEN, 29 passed; open: ir
npa_top-a, release               SIGNOFF FAIL, 29 passed; failed: ir
npa_top-a, whole, --record       SIGNOFF OPEN, 28 passed; open: ir (record not applicable)
npa_part-b, whole, --record      SIGNOFF PASS, 29 passed
npa_part-b, release              SIGNOFF PASS, 30 passed
npa_top-b, whole, --record       SIGNOFF OPEN, 29 passed; open: ir
npa_top-b, release               SIGNOFF FAIL, 30 passed; failed: ir
===============================  =================================================================

Figures:

===========================  ============  ============  ============
Figure                       npa_top-a     npa_top-b     npa_part-b
===========================  ============  ============  ============
setup slack (worst corner)   +34.3 ps      +27.8 ps      +38.4 ps
hold slack (worst corner)    +8.2 ps       +8.2 ps       +9.4 ps
setup at TT                  --            +145.1 ps     +141.4 ps
nets rerouted (goal)         --            218 (220)     34 (80)
cells added, moved, resized  --            0, 0, 0       0, 0, 0
power at SS                  398.2 mW      398.2 mW      87.4 mW
===========================  ============  ============  ============

The drop check's 'tool:' rows were tried again on both tops and read as
before: 5.066% VDD and 5.542% VSS at ``u_part1`` (312.852, 58.608),
the one row of its pin straps into which the command draws the whole
partition (record top-07-drop-cause). Every other check and bar passed
at both revisions, slack and electrical included.

7. Not run
==========

The grade was rebuilt with the new scripts and its layouts came out with
the figures of record revb-02-l0-unsigned (+29.3 ps and +36.7 ps in the
flow; the merge's spare groups are left out of it); it was not signed
off again and stays deferred. ``make signoff`` as one command was not
run; its runs were made one by one as listed above, in the same build
folder.

8. CI rehearsal
===============

``.ci/run`` on a clean clone of commit 2844bda with an empty HOME, beside
the sign-off runs of section 6: ``ci: 77 passed, 0 failed`` (the grade's
job ``22 passed, 0 failed``), 81 minutes, exit 0. The commits after it
change documents, records, recorded figures and the texts of pending
rows only.
