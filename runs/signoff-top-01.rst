.. ==========================================================================
.. signoff-top-01.rst: first whole sign-off run of the top
.. ==========================================================================

=============================================
signoff-top-01: first whole sign-off of npa_top
=============================================

1. Run
======

The top of run top-11 (partition outline 79.92 x 112.32 um, strip
678.7 x 113.1 um) ran every check at SS, TT and FF in func and shift,
with the bump feed points of the specification, section 11.7 (28 VDD and
26 VSS pads, 438 points on the M9 straps), in 21 min 25 s with four
cores. It was run from commit ``d79c7b2``.

2. Report excerpt
=================

The lines below are copied from the sign-off command's output.

::

    FAIL  structure    4 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]] ...:
             s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: 25 unread inputs not listed under [[allow]] ...:
             s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], ...
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    ERROR power        0 of 1 items passed
        error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                   with a power above zero
    ERROR ir           0 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
        fail npa_part: build/signoff/npa_part/report.json says FAIL
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.021918 hold_slack_ns=0.00836 die_area_um2=76778
             wire_length_um=4.0783e+05 drc_violations=0 mutants_percent=96.7
    SIGNOFF FAIL npa_top (not signed off): 25 passed; failed: structure, power,
             ir, levels, record

The DRC deck ran on 164 of the die's 816 windows, which the command draws
at random, and LVS traced the GDS's metal to the cells' pins and the
partitions' LEF pins without looking inside them.

3. Diagnosis
============

* structure: the unread bits are the address bits 1:0, the write data
  above bit 12 and its two upper strobes, and the constant bits are bit 0
  of both responses (OKAY and SLVERR only). Each group is now listed with
  its reason from the interface, section 4, and the check passes alone.
* power and ir: the specification's top limits give a power for
  ``fakeregfile_64x64``, and the command refuses a macro power for a
  macro that the top's own layout does not hold. The register files are
  inside ``npa_part``, whose own run already counts them. The command
  stops before any figure, so both stand pending with a 'tool:' reason,
  and an own drop check of the top grid at the bump points stands in.
* levels: the partition's own run on record failed its IR check.
* record: the top had no row in ``runs/signoff.csv``.

The next whole runs take the frozen outline (run part-25 and top-12).
