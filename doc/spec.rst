.. ==========================================================================
.. spec.rst: Tehachapi-NPA engine specification
.. ==========================================================================

==========================================================
Tehachapi-NPA noise-predictor adaptation engine
==========================================================

1. Design
=========

Tehachapi-NPA adapts the data-dependent noise predictors and the
partial-response targets of the two read channels (ch0, ch1) of a
dual-actuator read-channel SoC. Each channel's detector delivers four
10-bit equalized samples and their four decided bits in every core
cycle while its sector gate is high. The engine gathers per-context
noise statistics without stall, solves a fourth-order predictor for
each of the 64 contexts between sectors, writes the predictors back to
the detector, and adapts the five-tap target by LMS.

The engine is built in ASAP7 for 1.18 GHz. It consists of one hardened
partition, ``npa_part``, placed four times under the top level
``npa_top``. The first estimate was 60,000 cells a partition and
32,000 at the top, about 272,000 in all. The first synthesis gave a
third of that for the partition with ``LANES`` at its maximum of 2, so
the planned sizes below are the corrected ones, about 132,000 placed
cells in all. The measured counts are kept in section 11.

The blocks are listed in the following table.

========  ==========================  ==========================================  ========  ==================
Block     Instances                   Contents                                    Cells     SRAMs
========  ==========================  ==========================================  ========  ==================
npa_part  u_part0, u_part1 (ch0),     input registers, four noise estimators,     20,000    8 fakeregfile_64x64
          u_part2, u_part3 (ch1)      two lanes, lane merge, read-back, spares
npa_top   one                         two channel engines, AXI4-Lite front end,   33,000    2 fakeram7_64x256,
                                      register bus, reset and test control                  2 fakeram7_128x64
========  ==========================  ==========================================  ========  ==================

The partition parameter ``LANES`` (1 or 2) sets the lanes of a
partition. It is 2. At 1 the top would adapt from every other sample.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Both clocks enter as ports. The SoC's clock controller divides
``core_clk`` by two to make ``axi_clk``, so every path between them is
timed as synchronous and no crossing needs a synchronizer.

The clocks are given in the following table.

=========  =============================  ===========  ===================================
Clock      Mode func                      Mode shift   Drives
=========  =============================  ===========  ===================================
core_clk   847.4 ps (1.18 GHz)            10 ns        partitions, channel engines,
                                                       register bus
axi_clk    1694.8 ps (590 MHz)            10 ns        AXI4-Lite front end only
=========  =============================  ===========  ===================================

At the block's ports the rising edge of ``axi_clk`` lies between 20 ps
before and 60 ps after the coincident rising edge of ``core_clk``. The
constraints state this window as source latency on ``axi_clk``.
Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Timing
is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold also at FF.

2.2 Resets
----------

Each domain has its own reset, ``core_rst_n`` and ``axi_rst_n``, active
low. Each is asserted asynchronously into a two-stage synchronizer in
its own domain (``npa_reset_sync``), which releases it synchronously.
The synchronizer's output then passes two plain registers in every
domain that uses it, so that every internal reset is asserted and
released on a clock edge of the logic that it resets. Every register
other than the synchronizers' takes a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. A partition gets the core
reset through one more register stage at the partition (port
``rst_n``).

The internal resets are listed in the following table, in core cycles
after the port is released (latency of synchronizer plus retiming).

================  ====================  =====================================================
Internal reset    Source                Resets
================  ====================  =====================================================
core reset        core_rst_n            lanes, channel engines, register bus, core side of
                                        the clock bridge, partitions (one cycle later)
axi reset         axi_rst_n             AXI4-Lite front end, AXI side of the clock bridge
axi reset (core)  axi_rst_n, retimed    core side of the clock bridge: cancels the access in
                  into core_clk         flight in the register bus and engines
core reset (axi)  core_rst_n, retimed   AXI side of the clock bridge: completes a waiting
                  into axi_clk          access with SLVERR and holds the ready outputs low
================  ====================  =====================================================

Each reset pulse must last at least three axi_clk cycles. The AXI
ready outputs fall within three axi_clk cycles of either reset being
asserted. An access accepted in that window ends with SLVERR (core
reset) or is abandoned (AXI reset).

Every clock gate is forced open while its domain's reset is asserted,
so that synchronous resets reach gated registers.

A core reset alone returns the lanes, the channel engines and every
core-side register to its reset state. After its release each channel
engine runs one clear pass of 128 cycles. The pass writes zero to every
row of both partitions' row SRAMs and gradients, every row of the taps
SRAMs, the snapshot, both coefficient banks, and all 64 rows of the
detector's predictor table (``ch*_coef_*``). The channel is not ready
until the pass ends. Sectors whose gate rises before then are counted
as overruns and are not accumulated. The AXI front end holds
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low from the
core reset until both passes end. An access that was waiting on the
core side when the core reset came completes with SLVERR.

An AXI reset alone returns the front end to idle and the engine keeps
adapting. The access in flight, if any, is abandoned: its response is
never returned, and the register bus and the engine that held it drop
it. A write that had already been issued on the register bus completes
in the engine. A read that waits for a table is cancelled. The front
end keeps its ready outputs low after the AXI reset until the core side
reports that no access is outstanding. The two halves of the request and
response handshake share one bridge reset, an axi_clk register that is
asserted by either reset, so that they leave reset on the same edge and
no stale toggle can start a request. An access starts on the core side
only after its AXI handshake has completed. Each request also carries a
sequence bit, and the front end takes only a response whose bit equals
that of its own outstanding request. No access can therefore be
repeated or receive the response of another access after either reset.

2.3 Modes
---------

There are two modes. In func, ``scan_en`` and ``test_mode`` are 0. In
shift both are 1 and both clocks run at 100 MHz. ``test_mode`` forces
every clock gate open and bypasses the reset synchronizers, so that
the resets are controlled from the ports. Scan is full scan with mux-D
flops (ASAP7 SDFH), inserted after the floorplan. No chain mixes clocks,
so no lockup latch is needed. The partition has four chains. The top
has 19 at its ports: chains 0 to 15 run through the partitions (chain
4p + i is chain i of u_part p), chains 16 and 17 through the top's
core_clk registers and chain 18 through the axi_clk registers. No chain
ends on a synchronizer's first stage.

Every lane has its own clock gate (``npa_clock_gate``, an ICG). It is
enabled while the lane's sector is open, while the pipeline drains,
during read-back and clear, and during tap writes.

3. Lane data path
=================

3.1 Samples and contexts
------------------------

The channel's samples are numbered n within a sector, starting at 0
with the first group after the gate rises. Group t carries samples
4t to 4t + 3. Position i of the group (i = 0 to 3, position 0 the
oldest) is ``det_sample[10i+9:10i]`` (10-bit two's complement y) and
``det_bit[i]`` (decided bit b). The decided bit as a level is
a = 2b - 1.

Lane l of a partition takes position 2h + l of every group, where h is
the partition's ``ctl_half`` input (0 for u_part0 and u_part2, 1 for
u_part1 and u_part3). Each partition registers the whole group and
computes all four noise values, so lag and whitening terms never cross
between partitions.

The quantities are defined below for a sample n. History from before
the sector start (n < 0) is whatever the registers hold, and section
3.2 keeps it out of every sum.

===================  ===============================================================  ==================
Quantity             Definition                                                       Width
===================  ===============================================================  ==================
noise e(n)           sat12( y(n) - sum over k = 0..4 of g(k) a(n-k) )                 12-bit signed
context c(n)         sum over k = 0..5 of b(n-k) 2^k (b(n) is bit 0)                  6 bits
lag products         P_k(n) = e(n) e(n-k), k = 0..4                                   24-bit signed
whitened noise w(n)  sat16( e(n) - floor( S(n) / 2^14 ) ),                            16-bit signed
                     S(n) = sum over k = 1..4 of p(c(n),k) e(n-k)
target gradient      G_k += w(n) a(n-k), k = 0..4, modulo 2^32                        5 x 32 bits a lane
context row          L_k += P_k(n) (k = 0..4), M += e(n), modulo 2^32, at row c(n)    6 x 32 bits
===================  ===============================================================  ==================

sat12 and sat16 clamp to the signed range of their width. g(k) are the
target taps (10-bit signed) that the partition captured at the sector
start from ``tgt_tap``. p(c,k) are the predictor taps of context c
(16-bit signed, Q1.14), read from the lane's taps SRAM. L1 to L4, M and
the five gradients are two's complement and wrap modulo 2^32 in both
revisions. L0 wraps in revision A, while in revision B change 1 keeps it
an unsigned sum below 2^32 (section 10).

3.2 Sector start
----------------

The first eight samples of each sector (n = 0 to 7) are taken by their
lanes and pass the accumulator with zero increments: they add zero to
their rows and to the gradients. From n = 8 on every term (a(n-8) in
e(n-4), b(n-5) in c(n), e(n-4) in the lag and whitening sums) lies
inside the sector, so no sector's statistics depend on the previous
sector's last bits. The lanes' sample counts (section 4.2) include the
first eight samples.

3.3 Accumulator
---------------

The context row is read, added and written back in three
``fakeregfile_64x64`` of each lane holding {L1,L0}, {L3,L2} and {M,L4}
(low field in bits 31:0). The fourth holds the context's taps,
{p4,p3,p2,p1} with p1 in bits 15:0. The pipeline is counted from the
cycle in which the read address is presented.

========  =======================================================================
Cycle     Action
========  =======================================================================
R         read address c(n) presented to the three row SRAMs and the taps SRAM
R+1       SRAM read, data valid after clock-to-output (218 ps, typical view)
R+2       registered SRAM data; select the row; add the increments; the sum
          register captures at the end of R+2
R+3       write address, data (the sum register) and enable presented; the write
          lands at the end of R+3
========  =======================================================================

A younger sample with the same context, d = 1, 2 or 3 samples later,
has read before that write landed (d = 3 reads on the same edge as the
write, and the SRAM returns the old word then). It takes the row from
the in-flight registers instead: the sum register (d = 1), its copy one
cycle later (d = 2) or two cycles later (d = 3), youngest match first,
and otherwise the registered SRAM data. Each in-flight stage carries a
valid bit, which gates both its write enable and its forward match. The
choice among d = 2, d = 3 and the SRAM data is decoded one cycle early
from registered compares and valid bits. The d = 1 leg is chosen late,
by its registered compare and the sum register's valid bit. The
one-cycle loop is therefore the sum register, a 2:1 select and a 32-bit
adder, with the valid bit on the select. The design never relies on a
read and a write of one address on the same edge.

The whitening of sample n uses the taps read at c(n) in the same
pipeline. Taps SRAM writes happen only while the lane is idle (section
4.4), so no forwarding is needed for them.

3.4 Read-back and clear
-----------------------

While its gate is low and its lanes are drained, a partition answers
read-back requests. Row r (0 to 63) returns, for each of the six fields,
the sum of its two lanes' values, each sign-extended to 33 bits, and
writes zero to that row in both lanes. In revision B, field 0 of these
rows is the unsigned sum of the two lanes' L0. Row 64 returns the five
gradients summed over the two lanes and the lanes' sample count, and
clears them. Rows 65 to 127 return zero and change nothing. The layout
of ``rb_data`` is given in the interface, section 3.

4. Top engine
=============

Each channel has its own engine at its own end of the strip. It holds
the read-back and merge, a 64 x 256 snapshot, the solver, a
double-buffered 128 x 64 coefficient table, the LMS target update and
the channel's registers.

4.1 Sector acceptance
---------------------

A channel is ready when no accepted sector, clear pass, drain,
read-back, merge, LMS update or coefficient write-out of that channel is
running. STATUS bit 0 reads this state, so it is 0 from the cycle after
an accepted rise to cycle F + 152 of that sector's fall (section 11.5),
and an overrun sector does not change it. A sector is accepted when the
channel was ready in the cycle before the one in which the engine sees
its gate rise. The engine passes the gate of an accepted sector to both
partitions and holds it from them for the whole of any other sector,
which then counts as an overrun (OVERRUNS register, interrupt) and is
not accumulated. While the channel stays ready, a gate that rises in any
cycle is accepted, and after the gate of an accepted sector falls the
channel is ready again within 160 cycles and never within 100. After a
core reset the channel is ready within 200 cycles of the release of
``core_rst_n``, and a gate that is already high when the engine leaves
reset counts as one overrun. A sector may run for any length.

4.2 Read-back and merge
-----------------------

Sixteen cycles after an accepted sector's gate falls the engine reads
rows 0 to 63 of both partitions, then row 64. For row r it adds the two
partitions' fields, sign-extended to 42 bits, into snapshot row r,
modulo 2^42. In revision B, field 0 of rows 0 to 63 is zero-extended
instead, so the snapshot holds L0 as an unsigned sum. The snapshot is
single-ported, so the merge takes two cycles a row. The status field of
the row is kept.

Whether a sector is merged is decided in cycle F + 1 of its fall
(section 11.5). When the solver owns the snapshot then (a solve that
ends in that same cycle still owns it), the rows are read back and
cleared but not merged, and the SKIPPED register counts the sector.
Otherwise the merged counter counts the sector and is compared with N at
F + 148, as the merge writes its last row, so a SECTORS write that lands
before then counts for that merge. When the counter reaches the
programmed count N (1 to 256) or more, the solver starts and the counter
returns to zero. SAMPLES and the LMS update take every accepted sector,
merged or skipped.

Row 64 adds the partitions' sample counts into the SAMPLES register and
gives the LMS update its gradients.

4.3 LMS
-------

After row 64 of an accepted sector, with LMS enabled, the engine sums
the four lanes' gradients (two's complement, 35 bits) and updates the
targets as g(k) = sat10( g(k) + floor( G_k / 2^s ) ) for k = 1 to 4,
where s is the programmed step (0 to 31). g(0) keeps its programmed
value. New taps appear on ``ch*_tap_target`` with a one-cycle
``ch*_tap_update`` pulse, and in the partitions' ``tgt_tap``. The pulse
comes after every LMS update (with LMS enabled), after every register
write to a tap (whatever its strobes and even without a change), and
once during the clear pass after a core reset. Each
partition captures the taps at the start of its next accepted sector.
A register write to a tap has the same effect; when it falls in the
cycle of an LMS update, the register write wins for that tap.

4.4 Solver
----------

The solver takes contexts 0 to 63 of the snapshot. It reads each row
once and writes it back with zero fields and the row's solve status.
The arithmetic is defined exactly in section 5, which the RTL and the
reference model both follow. For each context it writes the four taps
into the inactive coefficient bank. A context that fails keeps its
previous taps: the solver copies its row from the active bank into the
inactive one. A solve of 64 contexts ends within 6,000 cycles; the
SOLVE_CYCLES register gives the last solve's length.

The status field of a snapshot row is given in the following table. All
bits are zero for a context that solved without saturation.

====  ==========================================================
Bit   Meaning
====  ==========================================================
0     L0 not positive (revision A) or zero (revision B), or zero after
      the block normalization
1     reserved, always 0 (section 5.4)
2     reflection coefficient of magnitude one or more
3     a tap saturated in the conversion to Q1.14
====  ==========================================================

Bits 0 to 2 mark a failed context. Bit 3 marks taps that were written.

4.5 Coefficient table and write-out
-----------------------------------

Bank 0 and bank 1 of the 128 x 64 table each hold 64 rows of four taps,
at addresses 64b + c. Bank 0 is active after reset. At the first fall of
an accepted sector's gate after a solve ends, the banks swap (the fall
of an overrun sector's gate swaps nothing). Sixteen cycles
after that gate fall the new active bank is written out, one row a cycle
for contexts 0 to 63, to the detector (``ch*_coef_*``) and to all four
lanes' taps SRAMs of the channel (partition port ``tw_*``). The
write-out runs alongside the read-back and ends within the gap.

4.6 Table access from the register bus
--------------------------------------

A register read or write of a channel completes in a few cycles. A read
of the snapshot window waits while the merge or the solver owns the
snapshot, and a read of the coefficient window waits while the solver or
the write-out owns the table. The windows are read-only. SOLVE_CYCLES
counts the cycles in which STATUS bit 1 (solver running) is set, from
the cycle after the solver's start to the cycle in which it ends, and so
reads 2,542 for the 2,541-cycle solve of section 11.6.

5. Solver arithmetic
====================

5.1 Block normalization
-----------------------

L1 to L4 of the row are taken as 42-bit two's complement. In revision A,
L0 is taken as two's complement as well, and the context fails with
status bit 0 if L0 is not positive. In revision B, L0 is taken as
unsigned, so its bit 41 is part of its value, and the context fails with
status bit 0 if L0 is zero. Otherwise let m be the largest of abs(L0) to
abs(L4), nb its bit length, and r = max(0, nb - 22). Each lag becomes
R_k = sign(L_k) (abs(L_k) >> r), a 24-bit sign-magnitude value with a
magnitude below 2^22, so one guard bit is left for lag sums that exceed
L0. If R_0 is zero the context fails with status bit 0. The common
exponent r is dropped, because the predictor does not depend on the
scale.

5.2 Operators
-------------

T(x, s) = sign(x) (abs(x) >> s) truncates toward zero. Every product is
formed exactly from 24-bit sign-magnitude operands and then truncated
by T. Sums are exact.

Predictor coefficients P are kept in Q3.20 (P = p 2^20), reflection
coefficients K in Q1.22, and energies E in the units of R.

5.3 Reciprocal
--------------

For an energy 0 < E < 2^22, let s be the shift that gives
2^22 <= e = E 2^s < 2^23. With j the bits 21 to 16 of e, the seed is
x0 = floor(2^16 / (129 + 2j)) 2^14. Two Newton-Raphson steps follow:
t_i = 2^24 - T(e x_i, 22) and x_{i+1} = min( T(x_i t_i, 23), 2^23 - 1 ).
The result x2 approximates 2^45 / e.

5.4 Recursion
-------------

Starting from E_0 = R_0, for m = 1 to 4:

1. num = R_m - sum over i = 1..m-1 of T(P_{m-1,i} R_{m-i}, 20).
2. If abs(num) >= E_{m-1} the context fails with status bit 2.
3. K_m = T(num x2(E_{m-1}), 23 - s), clamped to a magnitude of at
   most 2^22 - 1.
4. P_{m,i} = P_{m-1,i} - T(K_m P_{m-1,m-i}, 22) for i = 1 to m-1,
   and P_{m,m} = T(K_m, 2).
5. E_m = E_{m-1} - T(K_m num, 22). Because step 2 leaves
   abs(num) <= E_{m-1} - 1 and step 3 clamps abs(K_m), the subtracted term is
   below abs(num), so E_m is at least 1 and no energy test is needed.

The first failure ends the context, and only its bit is set.

5.5 Tap conversion
------------------

Each tap p_k = P_{4,k} is converted to 16-bit Q1.14 two's complement.
The magnitude q = abs(P) >> 6 passes an incrementer whose carry-in is the
sign, which forms -q from the inverted magnitude. A result outside the
16-bit range saturates to 32,767 or -32,768 and sets status bit 3
(-32,768 itself is exact and sets nothing). Revision A therefore
truncates toward zero. Change 2 of revision B makes the carry-in the
sign XOR the guard bit (bit 5 of abs(P)) and extends the saturation to the
rounding carry, which rounds to nearest with ties away from zero.

6. Registers
============

The AXI4-Lite front end (``axi_clk``, west end) turns each access into
a request on a pipelined register bus (``core_clk``) that runs the
length of the strip to both engines. The register map and the ordering
rules are given in the interface, sections 4 and 5.

7. Sector timing and limits
===========================

The gate must stay low for at least 160 core cycles between sectors.
That covers the drain, the read-back (about 140 cycles) and the
write-out (64 cycles) running alongside it. A sector whose gate rises
when its channel was not ready in the cycle before is not accumulated
and counts as an overrun. In revision A, row sums wrap modulo 2^32 in
the lanes and 2^42 in the snapshot. In revision B, L1 to L4 and M wrap
in the same way, while change 1 keeps each lane's L0 below 2^32 and the
snapshot's 42 bits hold the unsigned L0 of 256 sectors of four lanes.

8. Memories
===========

The memories are listed in the following table. The kit's models for
these macros are missing or have the wrong ports, so the project's own
behavioural models stand behind each wrapper and match each LEF's pins.
The macros' Liberty has one corner only, so timing through them is
derated 10% and figures that rest on them are estimates.

=============  =================  ============  ================================  =============  ======
Wrapper        Macro              Size (um)     Ports                             Count          Power
=============  =================  ============  ================================  =============  ======
npa_sram_row   fakeregfile_64x64  8.36 x 28.0   1 read, 1 write, write mask tied  8 a partition  2.0 mW
npa_sram_snap  fakeram7_64x256    33.25 x 46.8  1 read/write                      1 a channel    4.5 mW
npa_sram_coef  fakeram7_128x64    16.72 x 21.6  1 read/write                      1 a channel    2.5 mW
=============  =================  ============  ================================  =============  ======

Every macro reads synchronously: the word at the address presented in
one cycle is at the output after the next edge and holds until the
next read. A read and a write of one address on the same edge return
the old word.

9. Floorplan
============

The outline is a 6:1 strip with the detectors to the north and the
equalizer adaptation block to the south. From west to east it holds the
west end region (AXI front end, reset and test control, ch0 engine),
u_part0 and u_part1, u_part2 and u_part3, and the east end region (ch1
engine), with channels of at most 10 um between neighbouring
partitions. u_part2 and u_part3 are mirrored (MY), so every partition's
engine-side edge faces its own engine.

Pins are assigned by interface. Detector inputs and coefficient writes
are on the north edge, target taps on the south edge, and AXI4-Lite,
irq, scan, test, axi_clk and resets on the west edge. core_clk enters
at the middle of the north edge, over the channel between u_part1 and
u_part2, so that its trunk spans half the strip (section 11.8). Inside a partition
the lanes mirror each other about the vertical centre line, each lane's
three row SRAMs stand in one column with their pin edges toward its
accumulator, the taps SRAM stands beside the whitening logic, the noise
front end sits along the middle of the north edge and the lane merge
next to the engine-side edge.

Partitions route on M1 to M5 and their grid ends on M5. The top routes
signals on M1 to M7 and runs its grid on M8 and M9. The static IR drop
limit of 3% a rail is split as 1.0% inside a partition and 2.0% at the
top (section 11.7).

10. B-stepping
==============

Spare groups (NAND2, NOR2, AOI21, inverter, MUX2, flop and tie) of
about 2% of cell area are spread over every partition and the top, one
group within 15 um of each accumulate-loop flop and each
tap-conversion flop. At the top, each engine's merge has 16 more groups
of the same gates without the flop, packed within 5 um of the point
halfway between its L0 sum registers (bits 41:33) and its snapshot
SRAM's data pins, for the merge's part of change 1 (section 10.2).

Change 1 drops a sample's row update when its L0 sum would carry out
of 32 bits: a carry detect on the L0 adder clears the sum register's
valid bit, which holds the write enable and the forward select, in
under 30 gates a partition. Revision A must leave setup margin on the
L0 carry path for it. The margin is the delay of a trial change 1 on
routed spares, and holding it is a condition of the RTL freeze.

Each lane's L0 is then an unsigned sum below 2^32, and revision B
carries it as unsigned from the lanes to the solver: in the partition's
lane sum (section 3.4), each engine's merge (section 4.2) and the block
normalization (section 5.1).

The trial (``make trial-change1``) was run on the frozen partition (run
part-28). It builds change 1 from six cells of the spare group nearest
each lane's valid register, 4 to 8 um away, routes only the touched
nets, and leaves the setup slack at SS given in the following table.
No instance is added or moved, and no router violation is left.

===============================  ==========  ==========
Slack at SS (func)               Lane 0      Lane 1
===============================  ==========  ==========
into the valid register          +17.3 ps    +18.4 ps
L0 adder's top bit, before       +74.7 ps    +72.3 ps
L0 adder's top bit, after        +38.9 ps    +34.2 ps
delay from the sum bit           52.8 ps     45.8 ps
===============================  ==========  ==========

The margin holds. On the first routed outline (run part-24) lane 1's
valid register stood 51 um from the adder's top bit and the trial left
-10.2 ps, so the margin depends on that distance and is measured again
on every routed revision A.

10.1 RTL freeze
---------------

The RTL of revision A is frozen. The frozen sources are those of
``rtl/`` as last changed in commit ``b859966``, and the frozen outline
is given in section 11.1. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, and the B-stepping
changes are made against these sources.

Change 2 rounds the solver's taps (section 5.5), in about 25 gates at
the top.

10.2 Revision B
---------------

Revision B is built from revision A's routed databases (``make
revision-b``). Each change rewires free spare cells only, on metal:
no instance is added, moved or resized, and no layer below M1 changes.
The changes are given in the following table, with the setup slack at
SS in the flow (runs part-b-05 and top-b-07, records revb-02-l0-unsigned
and top-08-talking-skew).

==========================  ==========================================  =====  ====================  ==========
Change                      Logic on spares                             Cells  Distance              Setup
==========================  ==========================================  =====  ====================  ==========
1, L0 carry (partition)     valid & ~carry of the L0 adder's top        12     0.6 to 4.9 um from    +107.1 ps,
                            bit, each lane from one group                      the valid register    +80.7 ps
1, lane sum (partition)     field 0 bit 32 = AO22 of the old carry      5      3.0 to 4.2 um from    +67.6 ps
                            and maj(a31, b31, c31) outside row 64              the adder
1, merge (top)              field 0's bit-32 adder fed from the         37,    within 4.5 um of the  +136.7 ps,
                            capture registers' QN; L0 written with      35     sum registers         +235.2 ps
                            2^33 added (prefix tree)
1, normalization (top)      the negation's enable on a constant, bit    3,     0.6 to 12.1 um from   +74.2 ps,
                            41 from the QN, zero test AND ~bit 41       3      the nearest of its    +67.8 ps
                                                                               registers
2 (top)                     carry-in = AOI21(~s, ~g, NOR2(~s, ~g)),     16     up to 16.5 um from    +6.9 ps
                            each tap from one group                            a carry-in's first
                                                                               load
==========================  ==========================================  =====  ====================  ==========

The figures of the top are those of engines 0 and 1. The merge's part
of change 1 adds 2^33 to bits 41:33 of the L0 that it writes, on the
path from the sum registers to the snapshot SRAM's data pins, which
allows about 460 ps. Its prefix tree is four gate levels deep and takes
its cells from the merge's own spare groups (section 10), whose x1
gates drive wires of a few um there.

For change 2, revision A's synthesis keeps each tap's carry-in net
apart from the sign that drives it, and the layout keeps the logic
behind it as synthesis built it, because repair would otherwise rebuild
part of the carry chain from the sign, which equals the carry-in only in
revision A. Each netlist is proved equal to revision A's RTL with the
patches of ``eco/``, and revision A's netlist unequal to it.

11. Sizes and budgets
=====================

11.1 Partition size
-------------------

The first synthesis of ``npa_part`` at SS gave 19,822 cells, of which
4,215 are registers, and 4,882 um2 of area with the eight SRAMs. That
is a third of the planned 60,000 cells, because the lanes' products are
narrow (12 x 12 and 16 x 12 bits) and the rows live in the SRAMs.

The frozen outline is derived from that netlist in the following
table. It counts the growth of cell area from the scan netlist to the
routed layout, so that the routed partition stands at 62% with its
spares.

==========================================  ===========  ========================================
Term                                        Value        Source
==========================================  ===========  ========================================
cell area after the scan swap               3,355 um2    DFFHQNx1-3 counted as SDFHx1-3
spare allowance                             67 um2       2% of cell area
growth to the routed layout                 479 um2      14% of the above: hold buffers, clock
                                                         tree, port and repair buffers (run
                                                         part-24)
SRAMs                                       1,873 um2    8 x 8.36 x 28.0 um
taps                                        0.2%         one 0.029 um2 tap cell per 50 um of row
core at 62% utilization                     9,343 um2    (3,355 + 67 + 479 + 1,873) /
                                                         (0.62 - 0.002)
core height                                 114.48 um    SRAM column, band and channel, on a
                                                         2.16 um grid
core width                                  81.65 um     core area / height, rounded up on a
                                                         0.432 um grid (9,347 um2)
die                                         83.38 x      core with 0.864 um and 1.08 um margins
                                            116.64 um
==========================================  ===========  ========================================

The height is set by the SRAMs, not by the strip. Each lane's three row
SRAMs stand in one column of 84.0 um, and the two columns stand back to
back on the centre line. The SRAMs block M1 to M4, so every wire between
the two halves passes above or below them: a band of 16 um above the
columns, which also holds the noise front end, and a channel of 12.96 um
below them, next to the read-back pins. The column, its 1.08 um halo,
the band and the channel need 114.0 um. Narrower channels failed on the
frozen area: at 8.64 um global routing left 18 gcell edges short of
horizontal tracks at the SRAM columns' edges, and at 10.80 um detailed
routing sent nets about 200 um round the columns (runs part-25 and
part-27). A 6:1 strip of the measured
area would be 80 um tall, so the top keeps its 6:1 outline with longer
end regions. The grid steps (2.16 um in y, 0.432 um in x) put the
partition's pins on the top's M4 and M5 tracks.

The strip follows from the partition. Its core is one row taller than a
partition, with one row more above and below, and its width is six
times its height on the 0.432 um grid. The frozen outline is given in
the following table.

==================  ====================  ==========================================
Outline             Die (um)              Note
==================  ====================  ==========================================
``npa_part``        83.376 x 116.640      core 81.648 x 114.480 um
``npa_top``         704.592 x 117.450     partitions at x = 177.552, 270.864,
                                          364.200 and 457.512 um, channels 9.936 um
==================  ====================  ==========================================

The routed partition shows lane 1's cells stopping short of the east
edge while lane 0's fill to the west edge. The engine-side pins
(read-back, taps writes and targets) stand on the west edge for both
lanes, so lane 1's merge-side logic is drawn toward the centre line.
Lane 1's paths do not pay for it, as the following table of the worst
endpoints of each lane shows (run signoff-part-a-05), so placement is
not guided per lane.

==================  ======================  ======================
Slack at            Lane 0                  Lane 1
==================  ======================  ======================
setup, func SS      +35.1 ps (lag product)  +34.7 ps (lag product)
hold, func FF       +9.3 ps (row register)  +9.1 ps (row register)
==================  ======================  ======================

11.2 Partition port budgets
---------------------------

Every input of the partition is registered next to its pin, and every
output comes from a register next to its pin, except ``rst_n``, which
feeds the reset tree directly. The budgets below share each top-level
path between the top and the partition. Times are outside the partition
in func, counted from the mean clock arrival at the registers, and the
inside share is the rest of the 847.4 ps period. Scan ports and every
port in shift have 3 ns outside, as at the top.

The budgets are given in the following table.

====================================  ========  ========  ================================================
Ports                                 Outside   Inside    Outside share
====================================  ========  ========  ================================================
``det_gate``, ``det_sample``,         530 ps    317 ps    380 ps before the top's pins and about 150 ps
``det_bit``                                               of repeated wire from the channel's north pins
``tgt_tap``, ``tw_*``, ``rb_req``,    500 ps    347 ps    engine output register (clock to output about
``rb_addr``, ``ctl_half``                                 60 ps) and up to 250 um of repeated M6/M7 wire
                                                          across the nearer partition
``rb_ack``, ``rb_data``               550 ps    297 ps    wire to the engine and the 33-bit add of both
                                                          partitions' rows before the merge register
``rst_n``                             250 ps    597 ps    reset register in the channel or end region
                                                          beside the engine-side edge
====================================  ========  ========  ================================================

``det_gate`` reaches the partition through the engine's AND with its
sector-open register, so its wire runs from the channel's pins to the
end region and back, and that trip, with the AND, must fit the same
150 ps at the top.

The inside share of a registered input needs about 100 ps (input wire,
a buffer and the setup of an SDFH flop, 42 ps at SS). That of an output
needs about 120 ps (clock to output, 51 ps at SS, and the pin buffer).
``rst_n`` keeps most of the period inside for its tree to about 4,200
registers.

11.3 Measured sizes
-------------------

The sizes of the first full synthesis and placement are given in the
following table. Placed counts include scan flops, port and repair
buffers and ties, and leave out taps. The block as placed holds about
132,000 cells, half the 272,000 of the statement of work, because the
partitions came out at a third of their estimate.

=========  ==================  ==========  =============  ==========
Level      Synthesized cells   Registers   Placed cells   SLVT share
=========  ==================  ==========  =============  ==========
npa_part   19,822              4,215       22,162         14.0%
npa_top    32,722              7,689       43,658         4.9%
=========  ==================  ==========  =============  ==========

The partition's cells are split by unit in the following table. The
synthesized rows come from a synthesis of ``npa_part`` at commit
``9a0cd29`` (RTL as frozen in ``b859966``) that keeps the module
hierarchy but optimises across it, so its totals equal those of the
flow's flat netlist. The layout rows come from the routed database of
run part-28. ``make cells-by-unit`` writes both. Areas are LEF cell
areas. The plan gave no figure for a unit, only the partition's cells,
its SRAMs and the share of spares, and those three are compared.

=============================  =======  =========  ==========  ==========================
Unit                           Cells    Registers  Area (um2)  Plan
=============================  =======  =========  ==========  ==========================
input registers                178      175        51.4
noise front end                1,284    258        185.3
lag products                   4,385    720        678.1
whitening                      4,653    642        707.6
gradient                       1,823    320        263.1
accumulator with forwarding    5,089    1,616      826.5
lane merge and read-back       1,428    244        219.7
others                         974      240        115.9
row and taps SRAMs             8        0          1,872.6     8
synthesized                    19,822   4,215      4,920.1     60,000 (corrected 20,000)
scan swap (4,215 flops)        0                   307.3
scan enable tree               270                 21.6
spares (54 groups)             648                 69.3        about 2% of cell area
buffers, clock tree, ties      3,919               354.2
routed                         24,659              5,672.5
=============================  =======  =========  ==========  ==========================

Every unit of section 1 has its row, so the gap to the estimate lies
in the arithmetic and not in a missing unit. A lane's lag products are
five radix-4 Booth multipliers of 12 x 12 bits with their carry-save
and product registers, about 440 cells each. Its whitening has four
Booth multipliers of 16 x 12 bits with the sum and saturation, about
2,300 cells a lane. The gradient needs no multiplier, because a(n-k) is
plus or minus one. The 192-bit context rows stay in the SRAMs, so the
accumulator holds only the registered SRAM data, the three in-flight
copies and six 32-bit adders. ``LANES`` is 2, its maximum.

Others holds the lanes' noise delay registers (240 flops), the two lane
clock gates and 529 cells that synthesis left between the units, mostly
inverters on register outputs (198 of them drive ``rb_data``) and ties.
The scan swap adds no cell, because each DFFHQNx1-3 is replaced by its
SDFHx1-3 twin, 0.073 um2 larger. The scan enable tree is traced from
``scan_en`` in the routed database. The spares take 2.00% of the cell
area at their insertion. The row of buffers, clock tree and ties holds
the hold, repair and port buffers, the clock tree, the tie cells split
per pin and the net change from cells that repair rebuilt. With the
enable tree it comes to 375.8 um2, within the 479 um2 of section 11.1.
The routed count holds 24,651 standard cells and the eight SRAMs, and
leaves out fill and tap cells. The top level was not split by unit.

11.4 Accumulate loop
--------------------

The loop of section 3.3 is timed in the following table at SS. The
logic share is what remains of the period for the 2:1 select and the
32-bit adder.

================================  =========  =====================================
Term                              Value      Note
================================  =========  =====================================
period                            847.4 ps
setup uncertainty                 25 ps
clock to output and setup         about 90   SDFH flop at SS
5% OCV on the launch and capture  about 40   on a 400 ps insertion delay
logic share                       about 690  select, adder and the valid bit's gate
================================  =========  =====================================

Run part-08 placed the loop with 122.8 ps of slack, and the top bit of
L0 with 66.6 ps. On the frozen partition (run part-28) the top bit of
L0 has 74.7 ps (lane 0) and 72.3 ps (lane 1) routed and extracted, of
which a trial change 1 uses 36 to 38 ps (section 10).

The margin is kept by the flow, because routing moves it. On the
partition of run part-29 the top bit of L0 had 51.4 ps and change 1
used up to 64 ps of it. Placement and the tree and routed repairs of
revision A therefore hold the paths into bit 31 of each lane's L0 90 ps
short of the period, and the paths through the eight tap carry-ins of
change 2 at the top 80 ps short. On run part-30 the top bit of L0 then
has 151.3 ps (lane 0) and 137.6 ps (lane 1), and 107.1 ps and 80.7 ps
remain into the valid registers after change 1 (run part-b-05).

11.5 Sector gap
---------------

The engine's schedule after an accepted gate fall is given in the
following table, from the channel engine's RTL. F is the first cycle in
which the gate is low at the pins.

=================================================  ============================
Event                                              Cycle
=================================================  ============================
read-back request of row r                         F + 16 + 2r (r = 0 to 64)
coefficient write-out after a swap, rows 0 to 63   F + 16 to F + 79
taps writes to the partitions after a swap         F + 17 to F + 80
solver start after the N-th merge                  F + 149
new targets and ch*_tap_update                     F + 152
ready                                              F + 153
first accepted rise                                F + 154
=================================================  ============================

The channel is therefore ready 153 cycles after the fall and accepts a
gate that rises 154 or more cycles after it, inside the 160-cycle
minimum gap. It is never ready before cycle 100.

11.6 Solve time
---------------

Five contexts share the five-stage multiply-add, one operation issued
in every cycle. A group of five contexts takes one load turn, one turn
to settle, 36 solve turns and one store turn of five cycles each, 195
cycles. Thirteen groups cover the 64 contexts, and a final turn stores
the copies of failed contexts, so a solve takes 2,541 cycles whatever
the data, against the limit of 6,000.

11.7 IR drop split and feed model
---------------------------------

The limit of 3% a rail is shared between a partition and the top,
because the drops of the two levels add. The top is fed from the SoC
bumps at a 50-um pitch for each rail, each bump modelled as points on
the M9 straps under its 16-um pad. Over the strip the bumps stand in
two rows, 25 um either side of the die's horizontal centre line, in
columns 25 um apart that alternate VDD and VSS, centred on the die. Each
pad feeds its rail at its centre line and 7 um either side on every M9
strap of that rail that lies wholly under it, which gives 28 pads a rail
on the frozen strip. A partition is fed in its own sign-off only at the
via stacks where the top's M8 straps cross its M5 straps, so that the
drop along those straps is counted. In partition coordinates the M8
straps cross at y = 4.682 + 5.4k um (VDD) and y = 1.982 + 5.4k um (VSS),
on M5 straps every 1.488 um of each rail.

The drop is static, so it is judged at each level's worst sustained
current. A sector may run for any length (sections 4.1 and 7), and in a
sector every lane takes a sample in every cycle, which is the most that
the lanes can do. The lanes are the partitions' whole activity, and the
read-back and taps write-out of a gap load far fewer cells. The
partition's window is therefore a long sector of its own bench's
workload, with every lane sampling in each of 2,331 cycles. At the top
the solver is the only other large unit, and it may run beside a sector
of its channel (section 4.2), so the top's window holds both channels in
sector while both solves run, for 2,366 cycles. Each window lasts about
2 us, long against any on-die decoupling, so the current in it is taken
as DC. The windows' power is given in the following table.

=========================================  ============  ================================
Level and window                           Power at SS   Run
=========================================  ============  ================================
partition, its sustained window            87.4 mW       signoff-all-02, npa_part-a
block, its sustained window                398.0 mW      top-08-talking-skew, npa_top-a
partition, the top bench's whole workload  67.9 mW       signoff-part-a-05 (earlier)
=========================================  ============  ================================

The block's figure is the top's own cells and SRAMs over the top's
window (48.4 mW on top-22) with each partition at the 87.4 mW of its own window,
the most that a partition's lanes can draw. The earlier figure is the
average over the top bench's whole workload, in which the lanes are
gated or idle for most of the time, and is no longer used.

The first split gave 0.75% to a partition and 2.25% to the top. It was
revisited once, after the first power runs of both levels, to 1.0% in a
partition and 2.0% at the top (runs signoff-part-03 and top-14). At the
sustained window the partition read 1.16% VDD with M5 straps every
2.976 um. The worst points were the supply pins of the SRAMs, which
draw through the M4 bars of their pins from the straps on either side
of their middle. The straps now stand every 1.488 um, so every SRAM has
a strap pair within 0.75 um of its middle and the feed points double to
1,134 VDD and 1,188 VSS (run part-07-sustained-drop). The figures are
given in the following table.

=========================================  ===========  ===========  ==========================
Drop at SS, sustained power                VDD          VSS          Run
=========================================  ===========  ===========  ==========================
partition, straps every 2.976 um           1.16%        1.10%        part-07-sustained-drop
partition, straps every 1.488 um           0.63%        0.58%        signoff-all-02
top, worst (u_eng0's coef SRAM)            1.45%        1.38%        own check, top-07-drop-cause
top, at the partitions' via stacks         1.01%        0.72%        own check, top-07-drop-cause
sum at a partition's stacks                1.64%        1.30%        own check, top-07-drop-cause
=========================================  ===========  ===========  ==========================

The top's figures come from the own check ir_npa_top, which reads the
routed DEF, the kit's resistances, the bump points and the sign-off
command's power run in the command's own solver, and joins each
partition at its via stacks; check-ir-sum adds the partition's own
worst drop to the top's drop at its stacks. The command's own top
figure (5.07% VDD, 5.54% VSS) is not used: its solver draws each
partition's whole current from one row across the middle of its pin
straps (record top-07-drop-cause). Release 1.1 read 1.79% and 1.57% at
the top in the router's solver, with the top's cells at a default
activity (signoff-all-02).

11.8 Clock trees
----------------

The limits follow from the OCV budget of section 11.4. A 5% derate on
the launch and the capture clock paths costs 10% of the latency that the
two paths do not share, because clock reconvergence pessimism removal
gives back the shared part. The loop's OCV share of about 40 ps
therefore holds while the latency behind the point where the clock
paths of two talking registers part stays within 400 ps. Skew between
talking flops is held to 5% of the period (42.4 ps for core_clk, 84.7
ps for axi_clk), the distance from the mean arrival that sign-off allows
the registers at ports. A clock gate's enable is checked at its own
clock pin, early in the tree, and the SRAMs' clock pins hang one stage
above the leaves to spare hold buffers, so these count towards the
latency but not towards skew. Within a partition the whole tree lies
behind the clock pin, so its insertion delay bounds the latency that two
of its registers do not share, and the partition is held to 400 ps of
insertion as well.

The frozen partition's tree measures 24.0 ps of skew and 230.9 to 254.9
ps of insertion after the tree stage. At the top the figures are taken
from the flat netlists of both levels with their parasitics, over every
endpoint's worst setup path at SS. core_clk enters at the middle of the
north edge (section 9), which puts the partitions' clock pins 88 and 181
um from it and the farthest register about 360 um. The results are
given in the following table.

==============================================  =============  =============  ==========
Figure                                          West pin       Middle pin     Limit
==============================================  =============  =============  ==========
partition clock pins, arrival at SS             179 to 288 ps  102 ps and up
top registers, insertion (tree stage)           498 to 571 ps  401 to 470 ps
latency not shared by talking registers         not measured   362.4 ps       400 ps
skew between talking flops, core_clk            not measured   40.6 ps        42.4 ps
skew between talking flops, axi_clk             not measured   1.3 ps         84.7 ps
==============================================  =============  =============  ==========

The west pin is run top-14, the middle pin run top-17. The insertion at
the tree stage is the nominal delay from the port to the top's own
registers. It is no longer held to a limit, because the part of it that
two talking registers share is given back by CRPR. On run top-17 the
largest latency not shared runs from ``u_eng1.u_coef.coef_data[0]`` into a
lane-0 accumulator register of ``u_part1``, and the largest skew from
``u_eng1.u_coef.part_tw_data[17]`` into ``u_part2``'s taps input
register. The tree builder balances the top's registers against a
partition's clock pin plus the latest latency inside it, while the
partition's port registers, registered next to its pins, arrive near
the earliest; its own spread between branches then falls on the pairs
across a partition's edge. The top's clock stage therefore levels each
partition's clock pin with the top registers that talk to it (delay
cells before the pin, from the routed partition's port latencies), and
its routing stage, on the first extracted wires, levels the registers
that drive the partitions' resets and the merge registers' leaves in
the same way. On the final layout (run top-22) the skew between talking
flops is 35.2 ps, from ``u_eng1.u_lms.part_tgt_tap`` into ``u_part3``'s
target registers and from ``u_reset.core_reset_n`` into
``u_eng0.u_regs.rs_rdata``, and the latency not shared 363.7 ps; the
same flow on a second placement reads 37.1 ps and 377.5 ps. Revision
B's metal-only changes leave the tree as it is (record
top-08-talking-skew).

12. Speed grade 1.25 GHz
========================

12.1 Scope
----------

The grade is a derivative of revision B for a product that needs the
engine at 1.25 GHz in the same place on the die. Its function is
revision B's, changes 1 and 2 in the logic, with no spare-cell patch;
its modules are ``npa_part`` and ``npa_top``, signed off as the
configurations ``npa_part_g125`` and ``npa_top_g125``, built in folders
of their own (``make grade``). Kept as released: the partition outline
83.376 x 116.640 um and the strip 704.592 x 117.450 um, the four
partitions in a row at their released places (channels of at most
10 um), every pin at its released layer and rectangle, the layers
(partitions M1 to M5, top to M7, supply M8 and M9), the SRAMs, the bump
map of section 11.7, the lane clock gates, full scan and the spare
groups. Revisions A and B are not changed by the grade: their routed
DEFs stay byte-identical (records g125-01-gap and g125-02-layouts).

12.2 Clocks and budgets
-----------------------

core_clk is 800 ps; axi_clk is 1600 ps, core_clk divided by two and
timed as synchronous, within -20 to +60 ps of its edge as before; scan
shift stays at 100 MHz. Uncertainty is 25 ps for setup and 8 ps for
hold; setup is timed at SS with 5% OCV, hold at SS and FF, in both
modes. ``scripts/grade_sdc.py`` writes the grade's functional
constraints from the released ones by changing the periods and the
reset ports' one-period bound alone.

The top's port budgets stay at the specification's picoseconds
(ch*_det_* 380 ps, ch*_coef_* 340 ps, ch*_tap_* 425 ps, s_axi_* and irq
930 ps), so the paths inside the block lose the whole 47.4 ps of
core_clk and 94.8 ps of axi_clk. The partition's budgets are derived
from the top's as in section 11.2: each outside share is the top's
register, wire and adder delay, which the period does not change, so it
stays, and the inside share loses the 47.4 ps.

====================================  ========  ========  ===========================
Ports                                 Outside   Inside    Inside need (section 11.2)
====================================  ========  ========  ===========================
``det_gate``, ``det_sample``,         530 ps    270 ps    about 100 ps
``det_bit``
``tgt_tap``, ``tw_*``, ``rb_req``,    500 ps    300 ps    about 100 ps
``rb_addr``, ``ctl_half``
``rb_ack``, ``rb_data``               550 ps    250 ps    about 120 ps
``rst_n``                             250 ps    550 ps    reset tree
====================================  ========  ========  ===========================

12.3 RTL
--------

Revision B's routed layouts, timed at the grade's clocks before any
change (record g125-01-gap), fail 73 endpoints flat, all inside one
level and by at most 31.7 ps: the solver's store (-31.7 ps), the AXI
write-data inputs (-25.5 ps), the merge add of the read-back (-17.0 ps)
and a lane's lag products (-12.0 ps). None is in the accumulate loop or
on a wire across the strip. A new placement and routing at 800 ps closed
them all (record g125-02-layouts), so the grade makes no RTL change: no
pipeline stage is added, the read-back and tgt_tap paths keep their
latencies (none of the 6 free gap cycles spent), the channel is ready at
F + 153 as in section 11.5, and no port's latency or protocol changes
(the interface notes hold for the grade as written). The solve still
takes 2,541 cycles.

The accumulate loop stays one cycle. At 800 ps section 11.4's logic
share is about 645 ps; the grade keeps no margin for change 1, which is
in its logic, and the routed partition has +71.0 ps and +70.0 ps into
bit 31 of L0 and +54.3 ps and +43.0 ps into the valid registers at SS
(record g125-02-layouts).

12.4 Floorplan, grid and flow
-----------------------------

The layout scripts are the released levels'. The grade gives them its
constraints and a released floorplan, ``flow/grade/LEVEL_released.tcl``,
which ``scripts/released_floorplan.py`` writes from the released routed
DEFs: the partition takes the released die instead of sizing its own,
the top places the partitions at their released origins and checks its
strip against the released one, and both levels move every signal pin to
its released rectangle. The margins that revision A keeps for changes 1
and 2 are left out. The grid is the released one, so the feed and bump
points of section 11.7 serve the grade unchanged.

12.5 Clock trees
----------------

The skew between talking flops is held to 5% of the period, 40.0 ps for
core_clk and 80.0 ps for axi_clk. The latency not shared by talking
registers stays at 400 ps, because it follows from the fixed OCV share
of section 11.8 and not from the period; for the same reason the
partition's insertion stays held to 400 ps, and its skew to 40.0 ps.

The builder balances the top's registers against a partition's pin plus
the latest latency inside it, while the partition's registers that talk
to the top are its port registers, which the partition's tree reaches
earlier (228.2 ps on average against 232.3 ps over all registers, and
223.6 to 234.0 ps against 223.6 to 244.8 ps). The grade's top therefore
levels its tree to the registers that talk across it, in the steps that
revision A's top takes as well (section 11.8; record
g125-03-skew-and-drop):

1. At the tree stage each partition's clock pin takes the delay cells
   that leave the least skew between its port registers and the top
   registers that exchange data with it.
2. On the first extracted wires of the routing stage, the registers that
   drive a partition's reset take the delay cells that leave the least
   skew to all the partition's registers and to the register before
   them, and each leaf clock net of the engines' merge registers the
   cells that leave the least skew between its registers and theirs.

The routed top measures 46.6 ps of skew on the flow's placement and
39.3 ps on a second placement, against 40.0 ps; the skew is a listed miss
(section 12.6).

12.6 Figures
------------

================================================  ==========================  ===============================
Figure                                            Grade                       Run
================================================  ==========================  ===============================
partition setup / hold (sign-off, SS / FF)        +28.3 ps / +4.0 ps          npa_part_g125 whole run
partition static drop (sustained window)          0.67% VDD, 0.62% VSS        npa_part_g125 whole run
partition power (SS, sustained window)            92.4 mW                     npa_part_g125 whole run
partition utilization, SLVT                       62.3%, 16.6%                g125-02-layouts
partition tree: skew, insertion                   24.7 ps, 235.9 to 260.6 ps  g125-02-layouts
skew between talking flops, top                   46.6 ps (39.3 ps seed 2)    g125-03-skew-and-drop
latency not shared, top                           391.3 ps                    g125-03-skew-and-drop
axi_clk paths, flat, SS: in / out / to ports      +23.1 / +32.9 / +190.7 ps   g125-03-skew-and-drop
================================================  ==========================  ===============================

The top's sign-off figures, drop and flat timing of the final layout are
given in the README's section on the grade, each with its run.
