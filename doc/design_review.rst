.. ==========================================================================
.. design_review.rst: review findings and their tests
.. ==========================================================================

==========================================
Tehachapi-NPA design review
==========================================

1. Findings
===========

The plan was reviewed before design work by readers who had the
requirements and the plan only, and each finding below was worked as a
concrete case. The table gives the failing case, its severity, the fix
taken in the specification and the test or run that covers it. Bench
runs are named as in the test plan of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AXI reset alone clears the AXI-side toggles after an odd
       number of accesses, so the core side sees a new request and runs
       a phantom access. A core reset alone replays the last access.
     - Serious
     - Either reset resets both halves of the bridge, and each request
       carries a sequence bit (specification, section 2.2).
     - Bench run resets: each reset alone with an access outstanding to
       each engine, then an access in the first cycle after the reset.
   * - R2
     - The lane clock gate is closed during reset, so valid bits, sums
       and gradients keep power-up values, and the memories are never
       written, so the first merges add to random rows.
     - Serious
     - Clock gates are forced open during reset, and a 128-cycle clear
       pass zeroes every memory before the channel is ready.
     - Bench run resets (first sector after a core reset against the
       model from a cleared state); the own four-state reset check on
       the RTL, and the sign-off's gate-level runs from random and
       all-ones starting states at both levels (signoff-part-03,
       signoff-top-02).
   * - R3
     - A context that fails its third solve brings back the taps of the
       first solve at the bank swap.
     - Serious
     - A failed context copies its row from the active bank into the
       inactive one (section 4.4).
     - Bench run solver: one context solves twice, then fails.
   * - R4
     - With a select decoded one cycle early, change 1 cannot drop a
       carrying sample whose successor at distance 1 has already chosen
       its source.
     - Serious
     - The d = 1 leg is chosen late by its registered compare and the
       sum register's valid bit; the other legs are pre-decoded
       (section 3.3).
     - Bench run contexts (distances 1 to 4, wrapping sums in revision
       A); partition bench run carry on both revisions (L0 at 2^32 - 1,
       2^32 and 2^32 + 1 at distances 1 to 3); revision B's netlist
       proved against the patched RTL (runs revb-01 and revb-02).
   * - R5
     - Normalizing by L0 alone wraps a context-conditioned L1 of 1.5 L0
       in the 24-bit mantissa and gives a wrong coefficient.
     - Serious
     - Normalize by the largest of abs(L0) to abs(L4) with a guard bit;
       L0 not positive (zero in revision B) keeps the previous taps
       (section 5.1).
     - Bench run solver: contexts with L1 = 1.5 L0 and with L0 = 0.
   * - R6
     - The divider's clock-to-output makes axi_clk late at the ports, so
       a core-to-AXI hold path can fail in silicon.
     - Serious
     - axi_clk's edge lies within 20 ps early to 60 ps late, stated as
       source latency in the constraints (section 2.1).
     - Sign-off timing in func at SS and FF with that window.
   * - R7
     - One feed point per bump gives 2.7% drop at the top, over its
       2.25% share.
     - Serious
     - Each bump is modelled as points on the M9 straps under its 16-um
       pad; the split is revisited once after the first power run.
     - Split revisited to 1.0% and 2.0% (section 11.7); the sign-off
       command's top drop with the bump points, and the partition's
       with its via-stack feeds, meet them (section 11.7).
   * - R8
     - Fed over its whole M5 pins, a partition shows no drop along its
       straps, and the top's abstract has no resistance there.
     - Serious
     - The partition is fed only at the via stacks where the top's M8
       straps cross its M5 straps.
     - The partition's IR run with those sources.
   * - R9
     - A revision-A tap conversion by bit selection makes change 2 cost
       about 60 gates far from the conversion flops.
     - Serious
     - Sign-magnitude mantissas and an incrementer whose carry-in is the
       sign; change 2 makes it the sign XOR the guard bit (section 5.5).
     - Solver unit bench on both revisions (taps at halves of both
       signs, at the saturation bounds and just inside them); change 2
       on 16 spare cells, its netlist proved against the patched RTL
       (run revb-01).
   * - R10
     - Poles at 0.8, 0.7 and 0.6 give p1 = 2.10, which wraps to -1.90
       without a status bit.
     - Minor
     - Saturate and set status bit 3 in both revisions.
     - Bench run solver: a context with that spectrum.
   * - R11
     - A solve that ends in mid-gap would start 64 writes too late for a
       160-cycle gap.
     - Minor
     - The swap and write-out start only at a gate fall, alongside the
       read-back (section 4.5).
     - Bench run mingap: minimum gaps while a write-out is due.
   * - R12
     - Four contexts do not fill a multiply-add unit of five or more
       stages, so each reciprocal step waits.
     - Minor
     - Interleave as many contexts as the unit has stages.
     - Bench run solver: SOLVE_CYCLES at most 6,000.

2. Later findings
=================

A second reading of the plan against the requirements gave the cases
below. They are numbered N1 to N5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The first samples of a sector use the previous sector's last bits
       in e(n), c(n) and the lag terms. With g(1) = 150 and one wrong
       bit, e(0) is off by 300 and adds 90,000 to a context's L0 in every
       sector, and a model written from the same definitions agrees.
     - Serious
     - The first eight samples of each sector pass with zero increments
       (section 3.2).
     - Bench run contexts: the model applies the rule and the history
       before the sector is random.
   * - N2
     - After an AXI reset alone, an abandoned read that waits for the
       solver can return later with a sequence bit that matches a new
       access, which then completes with the wrong channel's data.
     - Serious
     - An AXI reset cancels the access in the register bus and engine,
       and the front end holds its ready outputs low until the core side
       reports no access outstanding (section 2.2).
     - Bench run resets: AXI reset during a read that waits for a solve,
       then two accesses.
   * - N3
     - A synchronizer asserts its output asynchronously into logic that
       is reset synchronously and keeps running, so a reset edge inside
       the setup window can make a false request or a torn write.
     - Serious
     - Every synchronizer output passes two plain registers in each
       domain that uses it, so internal resets assert on a clock edge
       (section 2.2).
     - Structure of the reset control; the sign-off crossing check
       passed at both levels (signoff-part-03, signoff-top-02).
   * - N4
     - Revision A can sign off with little slack on the L0 adder, and
       change 1 then adds a carry detect and a gate on spares, so
       revision B misses setup with no cell allowed to move.
     - Serious
     - Revision A leaves setup margin on the L0 carry path equal to a
       trial change 1 on routed spares; holding it is a condition of the
       RTL freeze (section 10). For carrying L0 unsigned at the top,
       revision A places 16 spare groups beside each engine's merge,
       where change 1 adds 2^33 on the L0 write (sections 10 and 10.2,
       record revb-03-merge-spares).
     - Change 1 on the frozen partition's spares (run revb-01): +17.3
       ps and +18.4 ps into the valid registers at SS; on part-24 a trial
       missed by 10.2 ps in lane 1 (section 10).
   * - N5
     - After a core reset the detector's predictor table keeps old rows
       while the engine's tables are zero, for up to 256 sectors.
     - Serious
     - The clear pass writes all 64 zero rows to ch*_coef_* before the
       channel is ready (section 2.2).
     - Bench run resets: 64 zero rows expected after each core reset.

3. Review of the 1.25 GHz grade's plan
======================================

The grade's plan (revision B's function at 800 ps on the released strip)
was reviewed against the requirements before its work began. Its
findings are G1 to G6; the last column names what covers each and what
it showed so far (specification, section 12).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 800 ps the skew between talking flops is held to 40.0 ps, and
       the released top's tree gives 43.0 ps.
     - Serious
     - The grade's top tree is levelled to the registers that talk
       across it: partition pins at the tree stage, reset and merge
       registers on extracted wires (section 12.5).
     - Own skew check on the routed top, two placements (record
       g125-03-skew-and-drop): 46.6 ps on the flow's placement, 39.3 ps
       on the second; a listed miss (``pairs_npa_top_g125``).
   * - G2
     - CI for revisions A and B already takes about two hours under
       load, and the grade would add to it.
     - Serious
     - The grade's part of CI runs as a second job beside A and B's,
       with the sign-off runs' cores pinned (six and nine).
     - Clean-clone CI rehearsal with its time recorded (record
       ci-05-grade-job): 75 passed, 0 failed in 67 minutes, the grade's
       job 26 of them, against 150 minutes.
   * - G3
     - Pipeline stages on the read-back and tap paths would spend the 6
       free gap cycles rather than solve cycles.
     - Serious
     - No stage is added: the gap of record g125-01-gap lies inside the
       levels and closed by layout alone (section 12.3).
     - The locked benches on revision B's RTL, which is the grade's
       (minimum gap and sustained runs at both levels, in CI and in the
       grade's sign-off runs).
   * - G4
     - The loop's budget at 800 ps is about 645 ps with change 1's carry
       detect on the valid bit.
     - Minor
     - The grade keeps no margin for change 1, which is in its logic.
     - The grade partition's report into the valid registers (+54.3 ps,
       +43.0 ps) and bit 31 of L0 (+71.0 ps, +70.0 ps) (record
       g125-02-layouts).
   * - G5
     - The axi_clk paths lose 94.8 ps, not 47.4.
     - Minor
     - The grade's constraints give axi_clk 1600 ps and keep the port
       delays in picoseconds.
     - The grade's AXI-domain paths at SS, flat, on the final routed
       layouts: +23.1 ps into axi_clk registers (from s_axi_awvalid),
       +32.9 ps from them, +190.7 ps to the AXI outputs (record
       g125-03-skew-and-drop).
   * - G6
     - The latency not shared stays at 400 ps, derived from the OCV share
       and not from the period.
     - Minor
     - The own latency check keeps 400 ps at the grade.
     - Own latency check on the grade's top: 391.3 ps (record
       g125-03-skew-and-drop).
