.. ==========================================================================
.. signoff-all-04.rst: release runs of release 1.2 again, on a new machine
.. ==========================================================================

==========================================================================
signoff-all-04: make signoff with release runs, clean checkout of 002dee3
==========================================================================

The repository was cloned at commit 002dee3 with an empty build folder
on a new machine (the machine of signoff-all-03 was replaced), and
``make signoff SIGNOFF_RELEASE=1 SIGNOFF_FLAGS=--record`` ran from 10:03
to 14:21 on 15 cores, beside a CI rehearsal of the same commit (ci-04:
``ci: 52 passed, 0 failed``, 10:03 to 12:04, exit 0). Make's exit status
was 2, from the listed skew pair alone.

Verdicts (last line of each run, in order; signoff 1.6d):

- npa_part-a: SIGNOFF PASS, 28 passed; release: SIGNOFF PASS, 29 passed
- npa_top-a: SIGNOFF OPEN, open: ir; release: SIGNOFF FAIL, failed: ir
- npa_part-b: SIGNOFF PASS, 29 passed; release: SIGNOFF PASS, 30 passed
- npa_top-b: SIGNOFF OPEN, open: ir; release: SIGNOFF FAIL, failed: ir

The tops' drop check, tried again, read the same figures as in
signoff-all-03: ``fail drop/VDD: 5.0665 %`` at u_part1 (312.852, 58.608)
and ``fail drop/VSS: 5.5425 %`` at u_part1 (312.66, 58.606), on both
revisions; the 'tool:' rows npa_top-a:ir and npa_top-b:ir stand (record
top-07-drop-cause).

Own checks, both revisions (excerpt of the log):

- ``ir_npa_top  VDD 9.1 mV 1.45%, VSS 8.7 mV 1.38% at u_eng0.u_coef_ram.u_macro  PASS``
  (398.3 mW from the command's power run)
- ``ir_sum_npa_top  VDD 1.64% (u_part1 1.01+0.63), VSS 1.30% (u_part3 0.72+0.58)  PASS``
- ``pairs_npa_top  core_clk: 52675 pairs, non-common 381.1 ps, skew 43.0 ps  FAIL``
  (listed miss, skew <= 42.4 ps; axi_clk passes)
- XOR below M1: 0 differing shapes in npa_part (22 s) and npa_top (94 s).

Not run: the command's DRC draws windows of each layout, as in
signoff-all-03; nothing else of ``make signoff`` was left out.
