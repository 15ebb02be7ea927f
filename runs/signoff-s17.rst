================================================
S17 and S18: release 1.7 from a clean checkout
================================================

S17 is the release run of 1.7: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of 78e5aa3, with an empty home folder, ``CORES=8`` (B on its
default ``B_CORES=6``). It builds the base and derivative B from the sources
of revision 3, signs each off under both grades, runs the project's own
checks and writes each configuration's rows of runs/signoff.csv and both
layouts' lists of 20 views (signoff/base_views.sha256,
signoff/derivative_b_views.sha256). It ran on 2026-12-26 in 102 min 36 s and
ended with make's status 2, because two of the project's own checks failed
(below).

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
Setup, slow, func                        +0.785 ns     +0.285 ns     +0.734 ns     +0.234 ns
Hold, fast, func and scan_shift          +0.075 ns     +0.075 ns     +0.067 ns     +0.067 ns
Setup, scan_shift, slow                  +27.010 ns    +27.010 ns    +26.934 ns    +26.934 ns
Match loop (own script)                  +0.836 ns     +0.336 ns     +1.100 ns     +0.600 ns
Workload power, typical                  104.68 mW     112.73 mW     104.21 mW     112.22 mW
Power cap (design review R6-9)           111.7 mW      119.5 mW      111.7 mW      119.5 mW
Static IR drop at the feed points        0.178%        0.192%        0.110%        0.119%
Synthesized cells                        50,218        50,218        50,218        50,218
Cell area, spares in                     993,843 um2   993,843 um2   1,014,397     1,014,397
                                                                     um2           um2
Coverage, lines and branches             99.7%, 98.6%  same          same          same
Mutant survivors                         27, 97        same          same          same
Throughput, bench                        1000          1000          1000          1000
=======================================  ============  ============  ============  ============

The worst setup path of the base at 6.5 ns runs from ``u_window.sc_limit[1]``
to ``u_match.list_time[18]`` and B's from ``valve_ready`` to
``u_drain.valve_data[1]``. The IR drop with the chip's straps at twice the
pitch was 0.199% at 6.5 ns. The mutant draw caught 29 of 30 and 19 of 20
under each configuration; its survivors are answered in 3f28f21.

Own checks
==========

Passed on the base: the release floorplan against release 1.2 (494 pins,
492 in order, 7 macros, die unchanged), the floorplan and placed-design
checks on the routed DEF, the scan shift simulation (8 chains, 7,309 flops,
1,152 shifts, chain 7 on ``axi_clk`` with 146), the reset X simulation, the
reset spread check on the final netlist and its failure test, the
gate-level comparison (20 of 20 runs) and its failure test (7 of 7), the
layout figures, the clock and reset tree reports and the reset report's
failure test (6 of 6), the idle power run (7.01 mW in the router's session
and 9.63 mW in OpenROAD's, at 6.5 ns), the views' read-back and its failure
tests (18 of 18), and the list of the base's 20 views. On B: the floorplan
check on the routed DEF (the bus lane holds only the bus and its cells, 21
cells over its edge by less than 5 um), scan shift, X simulation, reset
spread, gate-level comparison (20 of 20) and its failure test (7 of 7),
layout figures, the clock tree report, and the list of B's 20 views.

Failed::

  port arrival: FAIL, slow and fast within 50 ps of release 1.2 (run S10, layout rebuilt at 0efebd5)
  Cells beyond 150 um of a free spare: 1 cells, 1 cell and kind pairs
    sg13g2_buf_2            1  rebuffer17470 150.4

The base's port registers see ``clk`` 141.7 ps after release 1.2 at the slow
corner (1.638 against 1.497 ns; typical +84.5 ps, fast +52.2 ps; ``axi_clk``
+77.8, +54.3 and +32.9 ps), against 50 ps. Release 1.6's layout was 50.8 ps
late. Against S15, the ``clk`` tree is a level deeper under 11 of its 34
gates, and the mean insertion of its ungated sinks rose from 1.617 to
1.688 ns; ``axi_clk``'s five-level tree rose 42 ps with no change of depth
(``scripts/clock_tree_table.py`` on both builds). The tree builder's own
report gives the same picture::

  S15  [INFO CTS-0901]  Latency 1511.2 - 1623.5 ps, skew 112.3 ps, largest slew at a register 84.9 ps, wire 179552 um
  S17  [INFO CTS-0901]  Latency 1571.1 - 1671.3 ps, skew 100.2 ps, largest slew at a register 84.7 ps, wire 177086 um

with a path depth of 8 to 10 levels against 7 to 10, so it balanced this
netlist's tree at a later arrival. Why it chose that tree was not traced. The row ``port_arrival`` of
signoff/pending lists the miss. In B one repair buffer, which the ECO stage kept with its
routed input, lies 150.4 um from the nearest free sg13g2_buf_2 spare. It is
listed as ``spare_reach_b``, and B's sign-off script keeps that failure as
listed from 42b497b on.

Size
====

``make size`` in the same build after the run: 59,753 placed logic cells in
the base (50,218 synthesized, 14,958 added by the flow, 5,423 removed),
974,248 um2 without the spares, and 1,485 spares. B: 61,858 placed logic
cells (17,748 added, 6,108 removed), 994,366 um2, 1,518 spares (2.52% of
the logic cells that the reach counts). Both are over the design review's
54,000 cells and 935,000 um2 (row SG-2), listed as ``placed_cells``.

S18: the same build held to S17's records
=========================================

S18 is ``make signoff`` without ``--record`` from a clean checkout of
549f358 (S17's code with B's listed spare reach, the pending rows and S17's
records), with an empty home folder and ``CORES=8``. It holds each
configuration to the rows that S17 wrote and each layout's views to S17's
lists. It ran on 2026-12-26 in 100 min 39 s and ended with make's status
0::

  SIGNOFF PASS sitges_trp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/layout/views equal signoff/base_views.sha256
  PASS release views: 20 of 20 views of build/b/views equal signoff/derivative_b_views.sha256
  sign-off: port_arrival fails and is listed in signoff/pending
  derivative B: spare_reach_b fails and is listed in signoff/pending

The record check passed 17 of 17 under each configuration, so every figure
of S17 came back. The mutant draw's survivors were 27 and 97 under each
configuration, the gate-level comparison passed 20 of 20 and its failure
test 7 of 7 on both layouts, and the views' read-back failure tests passed
18 of 18. The two listed misses failed as listed. The commits after 549f358
change only records and documents.
