================================================
S19 and S20: release 1.8 from a clean checkout
================================================

S19 is the release run of 1.8: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of 5e8c97d, with an empty home folder, ``CORES=8`` (B on its
default ``B_CORES=6``). It builds the base and derivative B from the sources
of revision 3 with release 1.8's tree settings, tree arrival step and held
spares, signs each off under both grades, runs the project's own checks and
writes each configuration's rows of runs/signoff.csv and both layouts'
lists of 20 views (signoff/base_views.sha256,
signoff/derivative_b_views.sha256). It ran on 2026-12-26 in 82 min 52 s and
ended with make's status 0.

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
Setup, slow, func                        +0.684 ns     +0.184 ns     +0.769 ns     +0.269 ns
Hold, fast, func and scan_shift          +0.071 ns     +0.071 ns     +0.080 ns     +0.080 ns
Setup, scan_shift, slow                  +26.900 ns    +26.900 ns    +27.042 ns    +27.042 ns
Match loop (own script)                  +1.060 ns     +0.560 ns     +0.963 ns     +0.463 ns
Workload power, typical                  103.49 mW     111.44 mW     102.43 mW     110.31 mW
Power cap (design review R6-9)           111.7 mW      119.5 mW      111.7 mW      119.5 mW
Static IR drop at the feed points        0.139%        0.149%        0.089%        0.095%
Synthesized cells                        50,218        50,218        50,218        50,218
Cell area, spares in                     989,545 um2   989,545 um2   1,002,920     1,002,920
                                                                     um2           um2
Coverage, lines and branches             99.7%, 98.6%  same          same          same
Mutant survivors                         27, 97        same          same          same
Throughput, bench                        1000          1000          1000          1000
=======================================  ============  ============  ============  ============

The worst setup path of the base at 6.5 ns runs from ``u_drain.pointer[0]``
to ``u_calendar.read_fresh_1`` and B's from ``u_window.pend_done[0]`` to
``u_window.head_limit[17]``. The IR drop with the chip's straps at twice
the pitch was 0.154% at 6.5 ns. The mutant draw caught 29 of 30 and 19 of
20 under each configuration; its survivors are answered in 3f28f21.

Own checks
==========

All passed. On the base: the release floorplan against release 1.2 (494
pins, 492 in order, 7 macros, die unchanged), the floorplan and
placed-design checks on the routed DEF, the scan shift simulation (8
chains, 7,309 flops, 1,152 shifts, chain 7 on ``axi_clk`` with 146), the
reset X simulation, the reset spread check on the final netlist and its
failure test, the gate-level comparison (20 of 20 runs) and its failure
test (7 of 7), the layout figures, the clock and reset tree reports and the
reset report's failure test (6 of 6), the port registers' arrival, the idle
power run (7.38 mW in the router's session and 10.00 mW in OpenROAD's, at
6.5 ns), the views' read-back and its failure tests (18 of 18), and the list of
the base's 20 views. On B: the floorplan check on the routed DEF, scan
shift, X simulation, reset spread, gate-level comparison (20 of 20) and its
failure test (7 of 7), layout figures, spares and their reach, the clock
tree report, and the list of B's 20 views.

The two checks that failed in S17 passed::

  port arrival: PASS, slow and fast within 50 ps of release 1.2 (run S10, layout rebuilt at 0efebd5)
  Cells beyond 150 um of a free spare: 0 cells, 0 cell and kind pairs

=======  ===============  ==========  ==========  ==========  ===============
Clock    Corner           S19 (ns)    1.2 (ns)    Shift (ps)  S17 shift (ps)
=======  ===============  ==========  ==========  ==========  ===============
clk      slow_1p08V_125C  1.509       1.497       +11.9       +141.7
clk      typ_1p20V_25C    0.966       0.957       +9.2        +84.5
clk      fast_1p32V_m40C  0.656       0.647       +8.6        +52.2
axi_clk  slow_1p08V_125C  1.579       1.553       +25.5       +77.8
axi_clk  typ_1p20V_25C    0.999       0.971       +28.8       +54.3
axi_clk  fast_1p32V_m40C  0.679       0.649       +30.3       +32.9
=======  ===============  ==========  ==========  ==========  ===============

The tree stage of the base gave a latency of 1,453.5 to 1,546.7 ps at 9 to
10 levels, and its hook put no delay cell on ``clk`` (1.554 ns on the
flow's measure, above the aim of 1.497 ns) and 5 on ``axi_clk`` (1.553
ns). B's worst spare reach is 122.8 um (sg13g2_xor2_1, at
``u_lower_table.rd_data[0]``), the base's 130.0 um (sg13g2_buf_2). Both
layouts equal L34 and BL10 of the working folder, their final DEFs byte for
byte (runs/release-1.8.rst).

S20: the same build held to S19's records
=========================================

S20 is ``make signoff`` without ``--record`` from a clean checkout of
a475ac8 (S19's code with S19's records), with an empty home folder and
``CORES=8``. It holds each configuration to the rows that S19 wrote and
each layout's views to S19's lists. It ran on 2026-12-26 in 95 min 24 s
and ended with make's status 0::

  SIGNOFF PASS sitges_trp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/layout/views equal signoff/base_views.sha256
  PASS release views: 20 of 20 views of build/b/views equal signoff/derivative_b_views.sha256
  port arrival: PASS, slow and fast within 50 ps of release 1.2 (run S10, layout rebuilt at 0efebd5)
  Cells beyond 150 um of a free spare: 0 cells, 0 cell and kind pairs

The record check passed 17 of 17 under each configuration, so every figure
of S19 came back. The mutant draw's survivors were 27 and 97 under each
configuration, the gate-level comparison passed 20 of 20 and its failure
test 7 of 7 on both layouts, and the views' read-back failure tests passed
18 of 18. The commits after a475ac8 change only documents, records and two
comments (flow/spares.tcl, flow/cts_trial.tcl). The spare step's comment
is an input of the placement stages, and the CI run on 040e3cd placed both
layouts with the DEFs of S19 byte for byte.
