.. ==========================================================================
.. interface.rst: ports, registers and ordering rules
.. ==========================================================================

==========================================
Tehachapi-NPA interface
==========================================

1. Top-level ports
==================

The ports of ``npa_top`` are listed in the following table. Times are
outside the block, counted from the mean clock arrival at the
registers. Every input is registered by its first flop inside the block
and every output comes straight from a flop.

=======================  ===  =====  ========  ========================================================
Port                     Dir  Width  Clock     Function
=======================  ===  =====  ========  ========================================================
core_clk                 in   1      -         core clock, 847.4 ps
axi_clk                  in   1      -         core_clk divided by two, edge within -20 to +60 ps
core_rst_n               in   1      async     core reset, active low
axi_rst_n                in   1      async     AXI reset, active low
ch0_det_gate             in   1      core_clk  ch0 sector gate, 380 ps budget
ch0_det_sample           in   40     core_clk  four 10-bit samples, position i in bits 10i+9:10i
ch0_det_bit              in   4      core_clk  four decided bits, position i in bit i
ch1_det_*                in   -      core_clk  as ch0
ch0_coef_valid           out  1      core_clk  predictor row write to the detector, 340 ps budget
ch0_coef_addr            out  6      core_clk  context of the row
ch0_coef_data            out  64     core_clk  {p4, p3, p2, p1}, Q1.14, p1 in bits 15:0
ch1_coef_*               out  -      core_clk  as ch0
ch0_tap_target           out  50     core_clk  targets g(0..4), 10-bit signed, g(k) in bits 10k+9:10k, 425 ps
ch0_tap_update           out  1      core_clk  one-cycle pulse when ch0_tap_target changes
ch1_tap_*                out  -      core_clk  as ch0
s_axi_awaddr             in   16     axi_clk   write address, 930 ps budget on every s_axi port
s_axi_awvalid            in   1      axi_clk
s_axi_awready            out  1      axi_clk
s_axi_wdata              in   32     axi_clk
s_axi_wstrb              in   4      axi_clk   byte enables
s_axi_wvalid             in   1      axi_clk
s_axi_wready             out  1      axi_clk
s_axi_bresp              out  2      axi_clk   00 OKAY, 10 SLVERR
s_axi_bvalid             out  1      axi_clk
s_axi_bready             in   1      axi_clk
s_axi_araddr             in   16     axi_clk
s_axi_arvalid            in   1      axi_clk
s_axi_arready            out  1      axi_clk
s_axi_rdata              out  32     axi_clk
s_axi_rresp              out  2      axi_clk
s_axi_rvalid             out  1      axi_clk
s_axi_rready             in   1      axi_clk
irq                      out  1      axi_clk   level, OR of enabled interrupt status bits, 930 ps
scan_in                  in   19     -         scan chain inputs (chain 4p+i is u_part p chain i)
scan_out                 out  19     -         scan chain outputs
scan_en                  in   1      -         scan shift enable, 0 in func
test_mode                in   1      -         forces clock gates open, bypasses reset synchronizers
=======================  ===  =====  ========  ========================================================

2. Partition ports
==================

The ports of ``npa_part`` are listed in the following table. Every
input is registered next to its pin and every output comes from a
register next to its pin.

=============  ===  =====  =============================================================
Port           Dir  Width  Function
=============  ===  =====  =============================================================
core_clk       in   1      core clock
rst_n          in   1      synchronous core reset, active low
test_mode      in   1      forces the lane clock gates open
scan_en        in   1      scan shift enable
scan_in        in   4      scan chain inputs
scan_out       out  4      scan chain outputs
det_gate       in   1      gate of an accepted sector (the engine holds a rejected one)
det_sample     in   40     the channel's four samples
det_bit        in   4      the channel's four decided bits
ctl_half       in   1      0: lanes take positions 0 and 1; 1: positions 2 and 3
tgt_tap        in   50     targets g(0..4), captured at the start of each accepted sector
tw_valid       in   1      taps write to both lanes' taps SRAMs
tw_addr        in   6      context
tw_data        in   64     {p4, p3, p2, p1}
rb_req         in   1      read-back request
rb_addr        in   7      row 0 to 63, 64 for the gradients, 65 to 127 read as zero
rb_ack         out  1      read-back answer, exactly four cycles after rb_req at the pins
rb_data        out  198    six 33-bit fields, field f in bits 33f+32:33f
=============  ===  =====  =============================================================

3. Read-back data
=================

The fields of ``rb_data`` are given in the following table. Each field
is the two's complement sum of the two lanes' 32-bit values, except
field 0 of rows 0 to 63 in revision B, which is the unsigned sum of the
two lanes' L0.

=====  =============  ================================
Field  Row 0 to 63    Row 64
=====  =============  ================================
0      L0             G0
1      L1             G1
2      L2             G2
3      L3             G3
4      L4             G4
5      M              samples taken by both lanes
=====  =============  ================================

The partition accepts a request in every cycle. Requests are made only
while its gate is low and at least 16 cycles after it fell. A taps
write and a read-back request may come in the same cycle.

A row that has been read back reads zero until a sector adds to it
again, also when it is read in the very next cycle. The partition
follows ``tgt_tap`` while its gate is low and holds the value of the
last cycle before the gate rises for the whole sector. A partition reset
clears the lanes' pipelines, gradients and sample counts and cancels
answers in flight. A request made while ``rst_n`` is low is not
answered. The rows and taps keep whatever they held until the engine's
clear pass writes them.

4. Register map
===============

Addresses are byte addresses of 32-bit words. Bits 15:14 select the
block: 0 common, 1 ch0, 2 ch1. Within a channel, offsets 0x0000 to
0x00FF hold registers, 0x0800 to 0x0BFF the coefficient window and
0x1000 to 0x17FF the snapshot window. Offsets that the register tables
do not list, 0x0034 to 0x00FC of a channel and 0x000C to 0x3FFC of the
common block, are outside the map. A read of an address outside the map
returns SLVERR and zero data, and a write there returns SLVERR and
changes nothing. A write to a window or to a read-only register returns
OKAY and changes nothing. Writes honour ``s_axi_wstrb`` byte by byte,
except that any write to a counter clears it whatever its strobes.
Address bits 1:0 are ignored.

The common registers are listed in the following table.

=======  ============  ====  ======  =====================================================
Offset   Name          Type  Reset   Fields
=======  ============  ====  ======  =====================================================
0x0000   ID            RO    0x4E50  identification, 0x0000_4E50
0x0004   IRQ_STATUS    W1C   0       0 ch0 solve done, 1 ch1 solve done, 2 ch0 overrun,
                                     3 ch1 overrun
0x0008   IRQ_ENABLE    RW    0       enables for the bits of IRQ_STATUS
=======  ============  ====  ======  =====================================================

Each bit of IRQ_STATUS is set by its event whether or not it is enabled.
IRQ_ENABLE gates only ``irq``.

The channel registers are listed in the following table, as offsets
from the channel's base (0x4000 for ch0, 0x8000 for ch1).

=======  ============  ====  ======  =====================================================
Offset   Name          Type  Reset   Fields
=======  ============  ====  ======  =====================================================
0x0000   CTRL          RW    0       0 LMS enable, 12:8 LMS step s
0x0004   SECTORS       RW    0       7:0 programmed count N minus one
0x0008   STATUS        RO    -       0 ready, 1 solver running, 2 write-out due (from
                                     the end of a solve to the gate fall that swaps
                                     the banks), 3 active bank, 23:16 merged sectors
0x000C   OVERRUNS      RW    0       15:0 rejected sectors, saturating; any write clears
0x0010   SKIPPED       RW    0       15:0 sectors read back during a solve, saturating;
                                     any write clears
0x0014   SOLVES        RW    0       15:0 completed solves, saturating; any write clears
0x0018   SOLVE_CYCLES  RO    0       15:0 length of the last solve in core cycles
0x001C   SAMPLES       RW    0       31:0 samples taken by the channel's lanes, wrapping;
                                     any write clears
0x0020   TAP0          RW    0       9:0 g(0), 10-bit signed
0x0024   TAP1          RW    0       9:0 g(1)
0x0028   TAP2          RW    0       9:0 g(2)
0x002C   TAP3          RW    0       9:0 g(3)
0x0030   TAP4          RW    0       9:0 g(4)
=======  ============  ====  ======  =====================================================

Bits that the tables do not list read as zero and ignore writes, except
that a read of a tap register returns its 10-bit value sign-extended to
32 bits. The coefficient window holds word w (0 to 255) at offset
0x0800 + 4w: row w >> 1 of the 128 x 64 table (bank in bit 6 of the
row), bits 31:0 for even w and 63:32 for odd w. The snapshot window
holds word w (0 to 511) at offset 0x1000 + 4w: row w >> 3, bits
32(w & 7) + 31 to 32(w & 7) of the 256-bit row {status[3:0], M, L4, L3,
L2, L1, L0}, with each field 42 bits and L0 in bits 41:0. Every field
is two's complement, except L0 in revision B, which is unsigned.

5. Ordering rules
=================

The front end serves one access at a time, in the order of its address
handshakes. It raises ``s_axi_awready`` and ``s_axi_wready`` together,
in the cycle after both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high
while it is idle. A write waits at the front end only once both its
address and its data are valid, so a read beside a write that has only
one of them is served first. When a write and a read are both waiting at
an idle front end, the write goes first, so the read returns the written
value.

The outcome where two requests meet on one address or resource is
given in the following table.

=============================================  ==============================================
Requests                                       Outcome
=============================================  ==============================================
AXI write and read of one register             write first, read returns the new value
AXI read and merge on the snapshot             merge first: the merge owns the snapshot
                                               from F + 2 to F + 152 of a merged sector's
                                               fall (specification, section 11.5), and a
                                               read in that time waits and returns the
                                               merged row. When the merge starts a solve,
                                               the read also waits for it (next row)
AXI read and solver on the snapshot or         solver first, the read waits until the
coefficient table                              solve ends (up to 6,000 cycles)
AXI read and write-out on the coefficient      write-out first, the read waits
table
Register write and LMS update of one tap       register write wins for that tap
Register write of a counter and its event      the write clears, the event is lost
in one cycle
IRQ_STATUS clearing write and a new event of   the event wins, the bit stays set
that bit in one cycle
Gate rises after a cycle in which the channel  sector not accumulated, OVERRUNS and
was not ready                                  interrupt, taps and tables unchanged
Taps write-out and whitening                   never meet: the write-out starts 16 cycles
                                               after a gate fall, when the lanes are idle,
                                               and ends before the channel is ready
Solve end in cycle F + 1 of an accepted gate   the sector is skipped, not merged, and the
fall (specification, section 11.5)             swap waits for the next gate fall
AXI reset with an access outstanding           access abandoned, ready outputs low until
                                               the core side is idle
Core reset with an access outstanding          access completes with SLVERR
=============================================  ==============================================

6. Resets at the ports
======================

What each reset alone does at the ports is given in the following
table.

=============  ===================================================================
Reset          Effect at the ports
=============  ===================================================================
core_rst_n     ch*_coef_valid, ch*_tap_update and irq low; ch*_tap_target zero.
               After release, 64 zero rows on each ch*_coef_* and one tap update
               of zero during the clear pass. Sectors rejected until ready. AXI
               ready outputs low until both clear passes end; a waiting access
               ends with SLVERR. Registers return to reset values.
axi_rst_n      AXI outputs and irq low while it is asserted, no response for the
               abandoned access. Engine registers, tables, sectors and ch*
               outputs are not affected.
=============  ===================================================================

7. The 1.25 GHz grade
=====================

The grade (specification, section 12) has the ports, pin places,
latencies, protocols and register map of revision B. It adds no pipeline
stage on any path, so rb_ack stays four cycles after rb_req at the
partition's ports, and the channel accepts a gate that rises 154 or more
cycles after an accepted gate fall. Only the clocks change: core_clk 800
ps and axi_clk 1600 ps, with the port budgets of section 1 kept in
picoseconds.
