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

The figures below come from the routed layouts of runs part-28
(partition) and top-14 (top) and from the sign-off runs signoff-part-03
and signoff-top-02. Neither level is signed off yet (section 11).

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

Pins are assigned by interface: detector inputs and coefficient writes
on the north edge, target taps on the south edge, and AXI4-Lite,
``irq``, scan, test, clocks and resets on the west edge. North and south
pins are on M7, west pins on M6. Places are pin centres in um from the
die's lower left corner, as routed in run top-14. The hand-off LEF is
written from the same database and holds the same shapes. The function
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
ch0_coef_valid      out  1      north  172.304
ch0_coef_addr       out  6      north  167.056 to 172.688
ch0_coef_data       out  64     north  164.112 to 173.072
ch1_coef_valid      out  1      north  545.296
ch1_coef_addr       out  6      north  545.680 to 548.496
ch1_coef_data       out  64     north  545.808 to 554.512
ch0_tap_target      out  50     south  166.800 to 174.480
ch0_tap_update      out  1      south  167.312
ch1_tap_target      out  50     south  543.760 to 551.440
ch1_tap_update      out  1      south  551.952
==================  ===  =====  =====  ======================

3.3 AXI4-Lite interface
-----------------------

The AXI4-Lite pins are spread over the west edge. They are listed in
the following table.

==================  ===  =====  =====  ======================
Port                Dir  Width  Edge   y (um)
==================  ===  =====  =====  ======================
s_axi_awaddr        in   16     west   58.896 to 116.112
s_axi_awvalid       in   1      west   55.824
s_axi_awready       out  1      west   55.568
s_axi_wdata         in   32     west   1.680 to 115.856
s_axi_wstrb         in   4      west   1.424 to 60.432
s_axi_wvalid        in   1      west   56.976
s_axi_wready        out  1      west   54.544
s_axi_bresp         out  2      west   58.256 to 63.632
s_axi_bvalid        out  1      west   57.104
s_axi_bready        in   1      west   57.360
s_axi_araddr        in   16     west   59.024 to 116.368
s_axi_arvalid       in   1      west   57.232
s_axi_arready       out  1      west   56.080
s_axi_rdata         out  32     west   51.344 to 56.848
s_axi_rresp         out  2      west   54.416 to 57.488
s_axi_rvalid        out  1      west   55.952
s_axi_rready        in   1      west   56.208
irq                 out  1      west   58.768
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
test_mode           in   1      west   52.496
scan_en             in   1      west   63.888
scan_in             in   19     west   1.040 to 51.216
scan_out            out  19     west   40.464 to 63.504
==================  ===  =====  =====  ======================

4. Clocks
=========

.. Places and tree figures of the routed top (run top-17).

.. |core_clk pin| replace:: north edge, x = 358.288 um, M7
.. |axi_clk pin| replace:: west edge, y = 53.520 um, M6
.. |core_clk tree| replace:: 401 to 470 ps of insertion at its own registers
.. |axi_clk tree| replace:: 457 to 459 ps of insertion

Both clocks enter as pins, and the SoC's clock controller makes
``axi_clk`` by dividing ``core_clk`` by two. Every path between the two
clocks is timed as synchronous, so no crossing inside the block has a
synchronizer, and the phase of the two clocks at the pins is a
requirement on the SoC. The clock pins' places are read from the routed
top's DEF (``build/npa_top/6_final.def``) and are given in the following
table.

=========  ====================  ===========  ===========  ==========================
Pin        Place                 Mode func    Mode shift   Drives
=========  ====================  ===========  ===========  ==========================
core_clk   |core_clk pin|        847.4 ps     10 ns        partitions, channel
                                                           engines, register bus
axi_clk    |axi_clk pin|         1694.8 ps    10 ns        AXI4-Lite front end only
=========  ====================  ===========  ===========  ==========================

At the two pins the rising edge of ``axi_clk`` must lie between 20 ps
before and 60 ps after the coincident rising edge of ``core_clk``, in
both modes (the specification, section 2.1). The window holds at the
pins wherever they stand, so the SoC's two clock branches must be
balanced to the pins themselves. The constraints state the window as a
source latency of -20 ps (early) and +60 ps (late) on ``axi_clk``.
Uncertainty is 25 ps for setup and 8 ps for hold on both clocks.

Each clock has its own tree inside the block. At SS, after the tree
stage, ``core_clk`` has |core_clk tree| and ``axi_clk`` has
|axi_clk tree| (own check on run top-17). The Liberty views carry these
latencies, and the SoC's tree must balance them. The latency that two
talking registers do not share is at most 362.4 ps and the skew between
talking flops 40.6 ps, within the limits of the specification, section
11.8 (400 ps and 42.4 ps).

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
axi_rst_n       The AXI outputs go low and the access in flight is abandoned
                without a response. The ready outputs stay low until the core side
                has no access outstanding. The channel engines keep adapting, and
                the ``ch*`` pins are not affected.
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
are given in the following table.

============  ===========================  ======  =======  ============  ============  ========================
Level         Fed at                       Share   Share    Measured VDD  Measured VSS  Run
============  ===========================  ======  =======  ============  ============  ========================
``npa_part``  via stacks under M8 straps   1.0%    6.3 mV   0.63%         0.58%         signoff-all-02
``npa_top``   the bumps above              2.0%    12.6 mV  1.45%         1.38%         own check, top-07-drop-cause
both          the bumps, at a partition    3.0%    18.9 mV  1.64%         1.30%         own check, top-07-drop-cause
============  ===========================  ======  =======  ============  ============  ========================

The sign-off command's own top figure draws each partition's whole
current from one row across the middle of its pin straps and is not
used (section 11).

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
whole block       398.3 mW       signoff-all-02, npa_top-a, four partitions at 87.4 mW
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
with the hand-off netlist and SPEF, the written SDC gives the same worst
setup slack at SS and hold slack at FF as the project's constraints
(+31.5 ps and +8.8 ps for the partition, +21.5 ps and +10.3 ps for the
top).

Note these limits of the views:

* The kit's extraction rules hold one RC model, so the three SPEF files
  of a level carry the same values, and only the Liberty views differ by
  corner.
* The kit's SRAM views have no layout, so the SRAM cells are empty in
  the GDS, and their Liberty has a typical view only, derated 10% in the
  constraints. Timing through them is an estimate.
* The netlist's fill and tap cells have no Liberty. A timing tool that
  reads the netlist without LEF reports them as empty boxes.

``make handoff-A`` ran on copies of the routed layouts of runs part-28
and top-14 in about a minute with four threads. Revision B has not been
built.

10. Revisions A and B
=====================

Both revisions are delivered. Revision B is a metal-only stepping of A
with two changes (the specification, sections 10 and 10.2). Each is a
script on the routed database that rewires spare cells (12 in each
partition, 16 at the top), and no instance is added, moved or resized.
The differences are given in the following table.

=======================  ========================================  ============================================
Item                     Revision A                                Revision B
=======================  ========================================  ============================================
change 1 (``npa_part``)  row sums wrap modulo 2^32                 a sample whose L0 sum would carry out of 32
                                                                   bits leaves its row unchanged
change 2 (``npa_top``)   taps truncated toward zero in the         taps rounded to nearest, ties away from
                         conversion to Q1.14                       zero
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
carried.

11. Open items
==============

The items that the sign-off runs and the own checks leave open are
listed in the following table, each with its figure.

===========================  ====================================================================
Item                         State
===========================  ====================================================================
``npa_top-a:ir``,            'tool:' rows. The command's drop solver joins each partition's
``npa_top-b:ir``             supply terminal to one node of each of its 54 pin straps, all in
                             the row through the middle of the partition, so half of its
                             138.7 mA crosses one row of stacks and the command reads 5.07%
                             VDD and 5.54% VSS (signoff-top-a-04, record top-07-drop-cause).
                             The own check reads the same layout, resistances, feeds and power
                             run in the same solver with the partition's pins cut at its
                             stacks: 1.45% VDD and 1.38% VSS against the top's 2.0%, and
                             1.64% and 1.30% over both levels against 3% (top-07-drop-cause).
                             With the pins uncut it reads 5.33% and 5.54%.
partition mutants at         closed in release 1.1: the partition's own bench is its main
a release                    bench and catches 27 of 30 mutants (90%), 19 of 20 control ones
                             (95%), against the release bar of 85% (signoff-all-02)
skew between talking flops   43.0 ps against 42.4 ps at the top (listed miss
                             ``pairs_npa_top``); 45.4 ps on a second placement and 49.9 ps on
                             top-16 (top-06-skew-branch, signoff-all-02)
drop stand-in on VDD         with the pins uncut the own check reads up to 3.0 mV more than the
                             command over the partitions' middle (33.6 against 31.9 mV at
                             u_part1) and within 0.12 mV of it on VSS; the cause is not found,
                             and the difference is on the strict side (top-07-drop-cause)
equivalence of revision B    the proof of revision B's partition netlist ends with no answer
                             in about one run of six on the same inputs; the job runs again,
                             up to three times (ci-02-equivalence-no-answer)
DRC windows                  the command's DRC samples windows of the layout: 36 of 108 in the
                             partition and 171 of 852 in the top (signoff-all-02)
===========================  ====================================================================
