================================================
S15 and S16: release 1.6 from a clean checkout
================================================

S15 is the release run of 1.6: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of 4fa535e, with an empty home folder, ``CORES=8`` (B on its
default ``B_CORES=6``). It builds the base from the sources, signs it off
under both grades and runs the project's own checks, and builds derivative
B beside it the same way. With ``--record`` the sign-off's record check is
not applicable and each configuration's rows of runs/signoff.csv are written
by the run; the views' checksum lists signoff/base_views.sha256 and
signoff/derivative_b_views.sha256 are written from its views the same way.
It ran on 2026-12-25 and 26 in 84 min 1 s and ended with make's status 2,
because four of the project's own checks failed (below). An earlier start on
d21e497 was stopped on its first sign-off: the design check found no bench
copy (build/bench/sitges_trp_tb.sv), which make signoff did not yet build.

Sign-off
========

::

  SIGNOFF PASS sitges_trp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_154: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_b: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_b_154: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clean clone, which has no locked copies
beside it; ``signoff lock`` in the working copy compares them.

=======================================  ============  ============  ============  ============
Figure                                   Base 7.0 ns   Base 6.5 ns   B 7.0 ns      B 6.5 ns
=======================================  ============  ============  ============  ============
Setup, slow, func                        +0.723 ns     +0.223 ns     +0.681 ns     +0.181 ns
Hold, fast (func; scan_shift)            +0.069 ns     +0.069 ns     +0.068;       +0.068;
                                                                     +0.079 ns     +0.079 ns
Setup, scan_shift, slow                  +26.965 ns    +26.965 ns    +26.881 ns    +26.881 ns
Match loop (own script)                  +1.002 ns     +0.502 ns     +0.990 ns     +0.490 ns
Workload power, typical                  104.80 mW     112.86 mW     103.23 mW     111.17 mW
Power cap (design review R6-9)           111.7 mW      119.5 mW      111.7 mW      119.5 mW
Static IR drop at the feed points        0.127%        0.136%        0.122%        0.131%
Synthesized cells                        49,932        49,932        49,932        49,932
Cell area, spares in                     1,002,915     1,002,915     994,957       994,957
                                         um2           um2           um2           um2
Coverage, lines and branches             99.7%, 98.6%  same          same          same
Mutants, all and control                 86.7%, 85.0%  same          same          same
Throughput, bench                        1000          1000          1000          1000
=======================================  ============  ============  ============  ============

The IR drop with the chip's straps at twice the pitch was 0.145% at 6.5 ns.
The mutant draw's survivors were 6, 8, 27, 29, 97, 100 and 111 in all four;
the cases added after the run (3f28f21) catch all but 27 and 97, whose
answers are in that commit: run M7 below.

Own checks
==========

Passed on the base: the release floorplan against release 1.2 (494 pins,
492 in order, 7 macros, die unchanged), the floorplan and placed-design
checks on the routed DEF, the scan shift simulation (8 chains, 7,309 flops,
1,152 shifts, chain 7 on ``axi_clk`` with 146), the reset X simulation, the
reset spread check on the final netlist (400 and 400 trials, 0 violations)
and its failure test, the gate-level comparison (20 of 20 runs), the layout
figures, the clock and reset tree reports and the reset report's failure
test, the idle power run (7.22 mW in the router's session and 9.85 mW in
OpenROAD's, at 6.5 ns), the views' read-back and its failure tests (18 of
18), and the list of the base's 20 views. On B: the floorplan check on the
routed DEF, scan shift, X simulation, reset spread, gate-level comparison
(20 of 20), layout figures, the spare count and reach (1,518 spares, 2.53%
of 59,892 placed logic cells, worst 135.5 um), the clock tree report, and
the list of B's 20 views.

Failed::

  port arrival: FAIL, slow and fast within 50 ps of release 1.2 (run S10, layout rebuilt at 0efebd5)
  FAIL  bus lane holds only the bus, buffers, ties, fill, decap, antenna cells and spares: 1 other cells more than 5 um inside, such as u_calendar.g_bank\[5\].bank_lap\[23\]$_DFFE_PP0P_
  FAIL: setup: a period shorter by 2.0 ns fails on setup checks   (base and B)

The port registers' mean ``clk`` arrival at the slow corner is 1.548 ns,
50.8 ps after release 1.2's (typical +32.4 ps, fast +22.0 ps), and B's lane
holds one calendar flop that the clock tree's legalization moved 4.32 um
east. Both are listed in signoff/pending (``port_arrival``, ``lane_b``).
The third is the gate-level failure test: the reset case, which it ran at a
period 2.0 ns short, exercises no path with less than 2.0 ns of slack in
these layouts. The test now shortens the functional case instead (db718ec),
and run on S15's final netlists and SDF it passed 7 of 7 items on the base
and on B.

Size
====

``make size`` in the same build after the run: 60,947 placed logic cells in
the base (49,932 synthesized, 16,497 added by the flow, 5,482 removed),
983,755 um2 without the spares, and 1,452 spares (2.38%, worst reach
135.8 um). B: 59,892 placed logic cells, 974,926 um2, 1,518 spares. Both
are over the design review's 54,000 cells and 935,000 um2 (row SG-2),
listed in signoff/pending as ``placed_cells``.

M7: mutants with the added cases
================================

M7 is ``signoff run signoff/sitges_trp.toml --only
lock,design,bench,coverage,mutants`` on the working tree of 3f28f21, with
the same draw. Lock, design, bench and coverage passed; the mutant check
read 96.7% (29 of 30) and 95.0% (19 of 20), with survivors 27 and 97. By
the main bench alone the draw reads 86.7% and 75.0%, above the release
bars of 85% and 70%.

S16: the same build held to S15's records
=========================================

S16 is ``make signoff`` without ``--record`` from a clean checkout of
6c9d280 (S15's code with the mended gate-level failure test, the second
bench's added cases and the scripts that keep listed misses), with an empty
home folder and ``CORES=8``. It holds each configuration to the rows that
S15 wrote and each layout's views to S15's lists. It ran on 2026-12-26 in
89 min 43 s and ended with make's status 0::

  SIGNOFF PASS sitges_trp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/layout/views equal signoff/base_views.sha256
  PASS release views: 20 of 20 views of build/b/views equal signoff/derivative_b_views.sha256
  sign-off: port_arrival fails and is listed in signoff/pending
  derivative B: lane_b fails and is listed in signoff/pending

The record check passed 17 of 17 under each configuration, so every figure
of S15 came back. Its mutant draw, with the second bench's added cases,
read 96.7% (29 of 30) and 95.0% (19 of 20) under each configuration, with
survivors 27 and 97, as M7 did. The gate-level comparison passed 20 of 20 and its failure
test 7 of 7 on both layouts, and the reset spread check and its failure test
passed. The two listed misses failed as listed. The design description's
bench time (5 s, 8fc2d80) is the only later change to a file that the
build reads.
