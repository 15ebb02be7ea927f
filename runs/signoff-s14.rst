==============================================
S14 and M6: release 1.5 from a clean checkout
==============================================

S14 is the release run of 1.5: ``make signoff`` from a clean checkout of
0678e6f, with an empty home folder, ``CORES=8`` (B on its default
``B_CORES=6``) and no ``--record``, so that the sign-off's record check held
each of the six configurations to the rows committed in runs/signoff.csv.
It rebuilds the base and signs it off under both grades, holds its views to
release 1.3's list, makes revision 1 on it and signs that off under both
grades, holds revision 1's views to their list, and builds derivative B
beside them from B's own copy of the revision 1 sources, signs B off under
both of its grades and holds B's views to their list. M6 is
``make eco-dry-run`` in the same checkout after S14: the revision 2 dry
runs of the base's revision 1 and of B. Both ran on 2026-12-25; the log
lines below are copied from their output (build/b/signoff.log for B).

Base
====

::

  SIGNOFF PASS sitges_trp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/layout/views equal signoff/release_1.3_views.sha256

Setup +0.742 ns at 7.0 ns and +0.242 ns at 6.5 ns, hold +0.077 ns, power
41.106 and 44.263 mW, 44,962 synthesized cells, as in S12 and S13. The
record check passed (17 of 17) under both grades. The project's own checks
after it passed: match loop +0.958 and +0.458 ns, gate-level runs 20 of 20,
the view read-back with its failure tests (18 of 18).

Revision 1
==========

::

  SIGNOFF PASS sitges_trp_metal_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_metal_fix_154: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/metal_fix/views equal signoff/revision_1_views.sha256

Setup +0.742 and +0.242 ns, hold +0.077 ns, power 41.167 and 44.329 mW,
45,159 synthesized cells of the revision 1 RTL; record check 17 of 17 under
both grades. Match loop +0.954 and +0.454 ns, gate-level runs 20 of 20.
After the fix the base's views are again 20 of 20 equal to release 1.3's
list. The two listed misses of revision 1 failed as listed::

  sign-off: metal_ports fails and is listed in signoff/pending
  sign-off: spare_reach_metal_fix fails and is listed in signoff/pending

Derivative B
============

::

  SIGNOFF PASS sitges_trp_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/b/views equal signoff/derivative_b_views.sha256

B's bench read its own cases (build/b/src/tests/cases, the fix of S13) and
passed 16 of 16. The record check passed (17 of 17) under both grades, and
every figure equals BS1's:

=======================================  ====================  ====================
Figure                                   ``sitges_trp_b``      ``sitges_trp_b_154``
=======================================  ====================  ====================
Setup, slow, func                        +0.810 ns             +0.310 ns
Hold, worst                              +0.090 ns             +0.090 ns
Workload power, typical                  40.005 mW             43.078 mW
Static IR drop at the feed points        0.099%                0.107%
Synthesized cells, cell area             45,159, 909,604 um2   same layout
DRC, LVS, antenna                        0, 10 of 10, pass     0, 10 of 10, pass
Lines, branches                          99.7%, 98.5%          99.7%, 98.5%
Mutants, control mutants                 28 of 30, 19 of 20    28 of 30, 19 of 20
Mutant survivors                         7, 32, 97             7, 32, 97
=======================================  ====================  ====================

B's own checks (scripts/signoff_b.sh after the sign-off) passed:

* Match loop +0.997 ns at 7.0 ns and +0.497 ns at 6.5 ns (slow extraction).
* Scan: 8 chains, 0 to 6 on ``clk`` with 978 or 979 flops and 7 on
  ``axi_clk`` with 145; shift through all 6,993 flops in 1,107 shifts.
* Gate-level runs with the 6.5 ns extraction: 20 of 20, 0 timing checks
  violated, every trace equal to zero delay; the runner's failure tests
  passed.
* Placed logic cells 52,338 (45,159 synthesized, 9,523 added, 2,344
  removed) with 1,573 free spares apart; every logic cell within 150 um of
  a free spare of each kind. The spare share, 3.01% of the placed logic
  cells, is the listed miss ``spare_share_b``.
* Port registers' arrival written for the integration notes; ``clk`` minus
  ``axi_clk`` mean arrival 0.004 ns.
* The 20 hand-off views' read-back and the pin order on B's sides.

Run time
========

``make signoff`` took 159 min 6 s and exited 0. For 11 of those minutes
the CI dry run of the same commit ran beside it, and for 4 a layout trial
of B (BL2, in runs/derivative-b.rst) on 4 threads; S13 without them took
150 min 18 s.

Revision 2 dry runs (M6)
========================

``make eco-dry-run`` after S14 in the same checkout (71 min 52 s, exit 0)
raised the revision field from 1 to 2 by the revision ties alone, on
revision 1's layout and, beside it, on B's::

  METAL ECO: edits applied 2
  METAL ECO: nets touched 4
  METAL ECO: antenna violations 0
  METAL ECO: router DRC violations 0
  SIGNOFF PASS sitges_trp_metal_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_metal_rev2_154: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_b_rev2_154: 30 passed; not applicable: lock, rebuilt, levels, faults

The two lines of ``METAL ECO`` figures are the same for both layouts. The
frozen check passed 8 of 8 under each configuration: 0 cells added,
removed, resized or moved, 2 nets rerouted, no change to the base layers,
pins, pin order, outline or TopVia1 to TopMetal2. The record check passed
17 of 17 under each, against the rows of M5 and BM2: revision 1 at revision
2 has setup +0.742 and +0.242 ns, hold +0.077 ns, power 41.167 and 44.329
mW; B at revision 2 setup +0.310 ns, hold +0.090 ns, power 43.078 mW at
6.5 ns.

Not run or not met
==================

* The lock check inside the sign-off, which needs the locked limits beside
  the checkout; ``signoff lock`` in the working copy on 0678e6f gave LOCK
  PASS.
* The listed misses ``metal_ports``, ``spare_reach_metal_fix`` and
  ``spare_share_b`` (signoff/pending).
* Mutant survivors 7, 32 and 97 of revision 1's draw, which B shares
  (runs/bench.rst).
