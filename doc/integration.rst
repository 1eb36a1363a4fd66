.. ==========================================================================
.. integration.rst: placing and connecting the block in the SoC
.. ==========================================================================

==============================================
Tehachapi-NPA integration datasheet
==============================================

1. Design
=========

Tehachapi-NPA adapts the noise predictors and the partial-response
targets of both read channels of the SoC. It is delivered as one hard
block, ``npa_top``, in ASAP7 for a 1.18 GHz core clock. The block holds
four copies of the hardened partition ``npa_part``, two for each
channel, between two end regions that hold the channel engines and the
AXI4-Lite front end. The SoC sees only ``npa_top``: its pins, its
supply straps and its views. The views of ``npa_part`` are handed off
as well, because the top's netlist instantiates the partition and
cannot be timed or compared without them.

This datasheet describes the layouts that the repository builds now:
runs part-30 and top-22 for revision A, and part-b-05 and top-b-07 for
revision B, the metal-only stepping of revision A that is built from
them (section 10). Release 1.2 was handed over from runs part-30,
top-20, part-b-04 and top-b-04. Top-22 keeps top-20's outline, pins,
supply straps and partition places, adds 16 spare groups beside each
engine's merge for revision B's change 1, and delay cells that level
the partitions' clock pins with the top registers that talk to them
(section 4), so its hand-off LEF is byte-identical to release 1.2's
while its netlist, GDS, parasitics, Liberty and SDC are new. Release 1.2's revision B reads back an L0
between 2^31 and 2^32 as a negative sum, so a context that change 1
held near 2^32 is not solved; the revision B built now carries L0
unsigned from the lanes to the solver. The sign-off runs of these
layouts (signoff 1.6d, record top-08-talking-skew) gave the verdicts
of the following table.

==============  ==================================  ==================================
Configuration   Whole run                           Release run
==============  ==================================  ==================================
npa_part-a      SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
npa_top-a       SIGNOFF OPEN, 28 passed, drop open  SIGNOFF FAIL, 29 passed, drop failed
npa_part-b      SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
npa_top-b       SIGNOFF OPEN, 29 passed, drop open  SIGNOFF FAIL, 30 passed, drop failed
==============  ==================================  ==================================

Both partitions are signed off. The top passes every check of the
sign-off command but the static drop at both revisions, and is not
signed off. The command's drop check of the top misreads the layout,
and the project's own drop checks stand in for it (sections 7 and 11).
The skew between talking flops at the top is a listed miss (section 4).

2. Outline and layers
=====================

The block is a 6:1 strip that stands between the detectors to the north
and the equalizer adaptation block to the south. Its sizes are given in
the following table (the specification, section 11.1).

=============  ======================  =====================================================
Item           Value                   Note
=============  ======================  =====================================================
die            704.592 x 117.450 um    ``npa_top``, origin at the lower left corner
partition      83.376 x 116.640 um     u_part0 and u_part1 R0 at x = 177.552 and 270.864 um,
                                       u_part2 and u_part3 MY at x = 364.200 and 457.512 um
signal layers  M1 to M7                M6 and M7 only over the partitions
supply layers  M8 and M9               straps over the whole die (section 7)
=============  ======================  =====================================================

The views describe the block in R0, with its north edge toward the
detectors. No other orientation has been analysed. The block's LEF
blocks every layer from M1 to M9 over the whole outline, so no SoC wire
may cross the block, and the SoC reaches its supply only through the
bumps above M9.

3. Pins
=======

Pins are assigned by interface: detector inputs, coefficient writes and
``core_clk`` on the north edge, target taps on the south edge, and
AXI4-Lite, ``irq``, scan, test, ``axi_clk`` and resets on the west edge.
North and south pins are on M7, west pins on M6. Places are pin centres
in um from the die's lower left corner, as routed in run top-22.
Revision B has the same pins. The hand-off LEF is written from the
routed database and holds the same shapes. The function
of each port is given in the interface, section 1.

3.1 Detector interface
----------------------

Each channel's detector pins stand above the channel between that
channel's two partitions. They are listed in the following table.

==================  ===  =====  =====  ======================
Port                Dir  Width  Edge   x (um)
==================  ===  =====  =====  ======================
ch0_det_gate        in   1      north  261.008
ch0_det_sample      in   40     north  261.136 to 270.864
ch0_det_bit         in   4      north  263.696 to 264.080
ch1_det_gate        in   1      north  457.488
ch1_det_sample      in   40     north  447.632 to 457.360
ch1_det_bit         in   4      north  454.544 to 455.568
==================  ===  =====  =====  ======================

3.2 Coefficient writes and target taps
--------------------------------------

Each channel's coefficient-write and target-tap pins stand at that
channel's own end of the strip, ch0 at the west end and ch1 at the
east end. They are listed in the following table.

==================  ===  =====  =====  ======================
Port                Dir  Width  Edge   x (um)
==================  ===  =====  =====  ======================
ch0_coef_valid      out  1      north  170.384
ch0_coef_addr       out  6      north  164.880 to 170.896
ch0_coef_data       out  64     north  161.936 to 170.768
ch1_coef_valid      out  1      north  544.528
ch1_coef_addr       out  6      north  544.656 to 547.216
ch1_coef_data       out  64     north  544.272 to 553.872
ch0_tap_target      out  50     south  166.160 to 174.480
ch0_tap_update      out  1      south  166.288
ch1_tap_target      out  50     south  543.376 to 550.928
ch1_tap_update      out  1      south  553.360
==================  ===  =====  =====  ======================

3.3 AXI4-Lite interface
-----------------------

The AXI4-Lite pins are spread over the west edge. They are listed in
the following table.

==================  ===  =====  =====  ======================
Port                Dir  Width  Edge   y (um)
==================  ===  =====  =====  ======================
s_axi_awaddr        in   16     west   58.640 to 116.112
s_axi_awvalid       in   1      west   56.336
s_axi_awready       out  1      west   53.904
s_axi_wdata         in   32     west   1.680 to 115.856
s_axi_wstrb         in   4      west   1.424 to 60.304
s_axi_wvalid        in   1      west   54.160
s_axi_wready        out  1      west   55.056
s_axi_bresp         out  2      west   53.264 to 57.872
s_axi_bvalid        out  1      west   56.208
s_axi_bready        in   1      west   57.360
s_axi_araddr        in   16     west   58.768 to 116.368
s_axi_arvalid       in   1      west   55.568
s_axi_arready       out  1      west   56.848
s_axi_rdata         out  32     west   50.192 to 56.720
s_axi_rresp         out  2      west   57.616 to 63.120
s_axi_rvalid        out  1      west   55.824
s_axi_rready        in   1      west   56.976
irq                 out  1      west   58.512
==================  ===  =====  =====  ======================

3.4 Resets and test
-------------------

The reset and test pins are listed in the following table. The clock
pins are given in section 4.

==================  ===  =====  =====  ======================
Port                Dir  Width  Edge   y (um)
==================  ===  =====  =====  ======================
core_rst_n          in   1      west   52.368
axi_rst_n           in   1      west   52.624
test_mode           in   1      west   52.112
scan_en             in   1      west   63.248
scan_in             in   19     west   1.040 to 51.088
scan_out            out  19     west   40.464 to 62.992
==================  ===  =====  =====  ======================

4. Clocks
=========

Both clocks enter as pins, and the SoC's clock controller makes
``axi_clk`` by dividing ``core_clk`` by two. Every path between the two
clocks is timed as synchronous, so no crossing inside the block has a
synchronizer, and the phase of the two clocks at the pins is a
requirement on the SoC. The clock pins' places, as routed in run
top-22, are given in the following table.

=========  =========================  ===========  ===========  ==========================
Pin        Place                      Mode func    Mode shift   Drives
=========  =========================  ===========  ===========  ==========================
core_clk   north, x = 358.288 um, M7  847.4 ps     10 ns        partitions, channel
                                                                engines, register bus
axi_clk    west, y = 53.520 um, M6    1694.8 ps    10 ns        AXI4-Lite front end only
=========  =========================  ===========  ===========  ==========================

At the two pins the rising edge of ``axi_clk`` must lie between 20 ps
before and 60 ps after the coincident rising edge of ``core_clk``, in
both modes (the specification, section 2.1). The window holds at the
pins wherever they stand, so the SoC's two clock branches must be
balanced to the pins themselves. The constraints state the window as a
source latency of -20 ps (early) and +60 ps (late) on ``axi_clk``.
Uncertainty is 25 ps for setup and 8 ps for hold on both clocks.

Each clock has its own tree inside the block. The Liberty views carry
the latency of each tree from the routed layout, and the SoC's tree must
balance them. No run records the insertion delays of the released
trees, so the views are their only source.

Inside the block, each partition's clock pin takes a delay cell that
levels the partition's port registers with the top registers that
exchange data with them. On top-22 the latency that two talking
registers do not share is 363.7 ps, within the 400 ps of the
specification, section 11.8, and the skew between talking flops of
``core_clk`` is 35.2 ps, within its 42.4 ps (own check
``pairs_npa_top`` on the flat netlists of both levels, record
top-08-talking-skew); revision B's netlists read the same. The pairs of
``axi_clk`` pass.

5. Resets and modes
===================

Each clock domain has its own reset, ``core_rst_n`` and ``axi_rst_n``,
active low. Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain. A reset pulse must last at
least three ``axi_clk`` cycles. The AXI ready outputs fall within three
``axi_clk`` cycles of either reset being asserted. The constraints bound
each reset pin's wire to one core period (847.4 ps) and check no hold
on it.

What each reset does alone at the pins is given in the following table
(the interface, section 6, and the specification, section 2.2).

==============  ======================================================================
Reset           Effect at the pins
==============  ======================================================================
core_rst_n      ``ch*_coef_valid``, ``ch*_tap_update`` and ``irq`` low and
                ``ch*_tap_target`` zero. After the release each channel runs one
                clear pass of 128 cycles, which writes 64 zero rows on its
                ``ch*_coef_*`` and gives one tap update of zero. A channel is ready
                within 200 cycles of the release, and a sector whose gate rises
                before then is counted as an overrun and not accumulated. The AXI
                ready outputs stay low until both clear passes end, and an access
                that was waiting on the core side completes with SLVERR.
axi_rst_n       The AXI outputs and ``irq`` go low and the access in flight is
                abandoned without a response. The ready outputs stay low until the
                core side has no access outstanding. The channel engines keep
                adapting, and the ``ch*`` pins are not affected.
==============  ======================================================================

The block has two modes. In func, ``scan_en`` and ``test_mode`` must
be 0. In shift both are 1 and both clocks run at 100 MHz, and
``test_mode`` forces every clock gate open and bypasses both reset
synchronizers, so that the resets are driven from the pins. The top has
19 scan chains: chain 4p + i runs through chain i of u_part p (chains 0
to 15), chains 16 and 17 through the top's ``core_clk`` registers and
chain 18 through its ``axi_clk`` registers. No chain mixes clocks.

6. Port budgets
===============

Every input is registered by its first flop inside the block and every
output comes from a flop. Each budget is the delay outside the block,
counted from the mean clock arrival at the block's registers, and every
port may change as early as that arrival (a minimum delay of 0). The
budgets are given in the following table (the specification, section
9, and the interface, section 1).

========================  ========  ==========  ==============  ==============
Ports                     Mode      Clock       Input budget    Output budget
========================  ========  ==========  ==============  ==============
``ch*_det_*``             func      core_clk    380 ps
``ch*_coef_*``            func      core_clk                    340 ps
``ch*_tap_*``             func      core_clk                    425 ps
``s_axi_*``               func      axi_clk     930 ps          930 ps
``irq``                   func      axi_clk                     930 ps
``scan_*``                func      own chain   500 ps          500 ps
every port                shift     own clock   3 ns            3 ns
========================  ========  ==========  ==============  ==============

The scan pins carry no data in func, so their paths are false there, and
their budgets only keep them constrained. Chain 18 is timed on
``axi_clk`` and the others on ``core_clk``. Every input is driven in the
constraints by ``BUFx4_ASAP7_75t_R`` and every output is loaded with
10 fF. The budgets hold for a driver at least as strong and a load no
heavier.

7. Supply and bumps
===================

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid ends in straps on M8 and M9 over the whole die, joined to each
partition's M5 straps by stacked vias. The straps are given in the
following table, in die coordinates.

=====  ==========  ======  ======  ====  ==================
Layer  Direction   Width   Pitch   Rail  First strap centre
=====  ==========  ======  ======  ====  ==================
M9     vertical    1.6 um  5.4 um  VSS   x = 2.0 um
M9     vertical    1.6 um  5.4 um  VDD   x = 4.7 um
M8     horizontal  1.6 um  5.4 um  VSS   y = 2.27 um
M8     horizontal  1.6 um  5.4 um  VDD   y = 4.97 um
=====  ==========  ======  ======  ====  ==================

The static IR drop limit of 3% a rail is shared between the two levels,
because their drops add (the specification, section 11.7). The block's
drop figures rest on the bump array given in the following table, and
the SoC must place at least these bumps over the block. Each bump is
taken as an ideal source on the M9 straps under its pad, so the drop up
to the bumps belongs to the SoC's own budget.

=========================  ================================================================
Item                       Requirement
=========================  ================================================================
pitch                      50 um between bumps of one rail, in both directions
pad                        16 um square, fed on every M9 strap of its rail wholly under it
rows                       two, at y = 33.725 um and y = 83.725 um (25 um either side of
                           the die's horizontal centre line)
columns                    28, at x = 14.796 + 25k um (k = 0 to 27); VDD in even
                           columns, VSS in odd ones
pads a rail                28
=========================  ================================================================

The share of each level and the drop at each level's sustained power
are given in the following table, the same for both revisions. The
sign-off command's own top figure is not used (section 11). Two own
checks stand in at the top: one joins each partition at every via stack
of its grid, which can read low because it ties the stacks together, and
one in the router's solver spreads each partition's current along its
pin straps. The drop over both levels takes the stricter of the two at
each partition and rail and adds the partition's own drop.

==============================  ==========================  ======  =======  =====  =====  ======================
Level                           Fed at                      Share   Share    VDD    VSS    Run
==============================  ==========================  ======  =======  =====  =====  ======================
``npa_part``                    via stacks under M8 straps  1.0%    6.3 mV   0.63%  0.58%  signoff-all-02
``npa_top``, stacks joined      the bumps above             2.0%    12.6 mV  1.45%  1.38%  top-08-talking-skew
``npa_top``, router's solver    the bumps above             2.0%    12.6 mV  1.71%  1.63%  top-08-talking-skew
both, the stricter top model    the bumps, at u_part1       3.0%    18.9 mV  2.34%  2.22%  top-08-talking-skew
==============================  ==========================  ======  =======  =====  =====  ======================

8. Power
========

The power of the block at SS over the testbenches' sustained windows is
given in the following table, from the sign-off runs of revision A. A
partition's window is a long sector of its own bench, with every lane
sampling in every cycle. The block's window holds both channels in
sector while both solves run (the specification, section 11.7). The
SRAMs rest on typical views and the figures of the specification,
section 8.

================  =============  ====================================================
Part              Power at SS    Source
================  =============  ====================================================
one partition     87.4 mW        signoff-all-02, npa_part-a, its sustained window
whole block       398.0 mW       top-08-talking-skew, npa_top-a, four partitions at 87.4 mW
================  =============  ====================================================

At 0.63 V the whole block draws about 632 mA on each rail, about 23 mA
through each of the 28 pads of a rail.

9. Views
========

``make handoff-A`` writes the views of revision A into
``build/handoff/A/npa_part/`` and ``build/handoff/A/npa_top/``, from the
routed layouts in ``build/npa_part`` and ``build/npa_top``.
``make handoff-B`` does the same for revision B from ``build/npa_part_b``
and ``build/npa_top_b``, which the ECO writes, and ``make handoff``
makes both. Each revision's folder also holds ``SHA256SUMS`` of its
views. The views of each level are listed in the following table,
where ``L`` is the level (``npa_part`` or ``npa_top``), ``C`` the
corner (SS, TT or FF) and ``M`` the mode (func or shift).

============  ================================================================================
File          Contents
============  ================================================================================
``L.gds``     merged layout; the top holds the partition's GDS in its four copies
``L.lef``     abstract with pins and supply straps; every layer in use is blocked
``L_C.lib``   timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) or FF (0.77 V, 0 C),
              each corner written in a session of its own from the routed layout and its
              extracted wires
``L.v``       routed netlist, with fill, tap and spare cells
``L_C.spef``  parasitics extracted from the routed database, one session a corner
``L_M.sdc``   constraints of the mode, written from the routed design (see below)
============  ================================================================================

The project's constraints count each port budget from the mean clock
arrival through a procedure of the sign-off tool. The hand-off SDC is
written instead by the layout tool after it has read the routed design,
its extracted wires and the project's constraints at SS, TT and FF. Each
budget then appears as a plain delay against a reference register whose
clock arrival lies nearest the mean at all three corners
(``-reference_pin``). The driving cells are written without a library
name, so that the file serves at any corner, and make refuses a written
SDC that sources a file or calls the sign-off procedures. Read alone
with the hand-off netlist and SPEF, the written SDC gave the same worst
setup slack at SS and hold slack at FF as the project's constraints on
the layouts of runs part-28 and top-14. That comparison has not been
repeated on the released layouts.

Note these limits of the views:

* The kit's extraction rules hold one RC model, so the three SPEF files
  of a level carry the same values, and only the Liberty views differ by
  corner.
* The kit's SRAM views have no layout, so the SRAM cells are empty in
  the GDS, and their Liberty has a typical view only, derated 10% in the
  constraints. Timing through them is an estimate.
* The netlist's fill and tap cells have no Liberty. A timing tool that
  reads the netlist without LEF reports them as empty boxes.

``make handoff`` writes the views of runs part-30 and top-22 (revision
A) and part-b-05 and top-b-07 (revision B). Those of release 1.2 came
from runs part-30, top-20, part-b-04 and top-b-04: the partition's
views of revision A and the top's LEF are the same, and the other views
of both tops differ (section 1). CI builds the views of both revisions
on every landing.

10. Revisions A and B
=====================

Both revisions are built. Revision B is a metal-only stepping of A
with two changes (the specification, sections 10 and 10.2). Each is a
script on the routed database that rewires spare cells (17 in each
partition, 94 at the top), and no instance is added, moved or resized.
The differences are given in the following table.

=======================  ========================================  ============================================
Item                     Revision A                                Revision B
=======================  ========================================  ============================================
change 1 (``npa_part``,  row sums wrap modulo 2^32, and L0 is      a sample whose L0 sum would carry out of 32
``npa_top``)             read back, merged and solved as two's     bits leaves its row unchanged, and L0 is
                         complement                                read back, merged and solved as an unsigned
                                                                   sum
change 2 (``npa_top``)   taps truncated toward zero in the         taps rounded to nearest, ties away from
                         conversion to Q1.14                       zero
top setup at SS          +20.0 ps (top-22, sign-off)               +14.9 ps (top-b-07, sign-off)
routed layouts           ``build/npa_part``, ``build/npa_top``     ``build/npa_part_b``, ``build/npa_top_b``
hand-off views           ``build/handoff/A``                       ``build/handoff/B``
=======================  ========================================  ============================================

Outline, pins, supply straps and every layer below M1 are the same in
both revisions, and the GDS XOR of the layers below M1 is empty at both
levels (``make xor-b``). The
LEF is therefore the same, while the GDS, netlist, SPEF, Liberty and SDC
of each revision are its own. At the pins, revision B changes only the
values: the taps on ``ch*_coef_data`` and in the coefficient window are
rounded, and the snapshot window leaves out the samples whose L0 sum
carried and holds L0 as an unsigned sum.

11. Open items
==============

The items that the sign-off runs of these layouts (record
top-08-talking-skew) and the own checks leave open are listed in the
following table, each with its figure.

===========================  ====================================================================
Item                         State
===========================  ====================================================================
``npa_top-a:ir``,            'tool:' rows, which a release run cannot accept, so the tops'
``npa_top-b:ir``             release runs fail on this check alone. The command's drop solver
                             joins each partition's supply terminal to one node of each of its
                             54 pin straps, all in the row through the middle of the
                             partition, so half of its 138.7 mA crosses one row of stacks and
                             the command reads 5.07% VDD and 5.54% VSS (top-08-talking-skew,
                             cause in record top-07-drop-cause). The own checks read the same
                             layout, resistances, feeds and power run: 1.45% VDD and 1.38% VSS
                             with the partition joined at its stacks, 1.71% and 1.63% in the
                             router's solver against the top's 2.0%, and 2.34% and 2.22% over
                             both levels against 3% (top-08-talking-skew).
drop stand-in on VDD         with the pins uncut the own check reads up to 3.0 mV more than the
                             command over the partitions' middle (33.6 against 31.9 mV at
                             u_part1) and within 0.12 mV of it on VSS. The cause is not found,
                             and the difference is on the strict side (top-07-drop-cause).
equivalence of revision B    the proof of revision B's partition netlist ends with no answer
                             in about one run of six on the same inputs, and the job runs
                             again, up to three times (ci-02-equivalence-no-answer)
DRC windows                  the command's DRC samples windows of the layout, 36 of 108 in
                             the partition and 171 of 852 in the top, and the rest of each
                             layout is not checked by it (top-08-talking-skew)
===========================  ====================================================================
