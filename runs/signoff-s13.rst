====================================
Run S13: release run of 1.5 (failed)
====================================

S13 is ``make signoff`` from a clean checkout of 07c453c, with an empty home
folder, ``CORES=8`` and no ``--record``, so that the sign-off's record check
held every configuration to the rows committed in runs/signoff.csv. In this
release ``make signoff`` builds the base and revision 1 as before and
derivative B beside them, from its own copy of the revision 1 sources.

Base and revision 1
===================

The base was rebuilt with the shared scripts of this release (the spare
guard at 3.2%, the pin order's and the view rules' new options), and its
views are still release 1.3's::

  SIGNOFF PASS sitges_trp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/layout/views equal signoff/release_1.3_views.sha256

The own checks of the base passed as in S12: floorplan and placed-design
checks, scan shift on 8 chains and 6,983 flops, gate-level runs 20 of 20,
match loop +0.958 and +0.458 ns.

Revision 1 was then made again on the rebuilt base and signed off, and its
views are equal to the list that this release commits for it::

  SIGNOFF PASS sitges_trp_metal_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS sitges_trp_metal_fix_154: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS release views: 20 of 20 views of build/metal_fix/views equal signoff/revision_1_views.sha256

The masks that change are Via1 to Via4 and Metal2 to Metal5 as before,
gate-level runs of the fix passed 20 of 20, placed logic cells are 53,726
with the 91 used spares, and the two listed misses of revision 1
(metal_ports and spare_reach_metal_fix) failed as listed. The record check
passed under all four configurations, so every main figure lies within 2%
of the rows committed from S12.

Derivative B
============

B's synthesis gave the netlist of BS1, byte for byte, and its layout the
same final DEF (the committed feed points matched its straps). Its sign-off
failed under both grades::

  SIGNOFF FAIL sitges_trp_b (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record
  SIGNOFF FAIL sitges_trp_b_154 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

Every failed check stops on the same line, for example::

  fail run/test=workload: BENCH FAIL (1 errors), after: ERROR cycle 17: missing case file
  build/metal_fix/src/tests/cases/workload/params.hex

Revision 1's bench reads its cases from build/metal_fix/src unless a
``+cases=`` plusarg names another folder. In BS1 that folder was there
from the working copy's metal fix. In a clean checkout it appears only when
the metal fix starts, about 75 minutes in, and B's bench ran before that.
The layout checks of B passed (DRC, LVS, antenna, slack at every corner,
clocks, electrical, equivalence with the RTL).

The fix (526726a, with its tool rule in 16700b2): B's copy of the sources is
now written with ``--own-cases``, which adds ``+cases=build/b/src/tests/cases/``
to every bench run of B's design description. With build/metal_fix/src
moved away, B's bench then passed in the working copy::

  PASS  bench        16 of 16 items passed, 19 s
  figures: bench_cycles=13381 bench_objects_per_kcycle=1000

The release run has to be made again on the fixed commit.

B's own checks, which do not run the bench, passed on S13's layout: the
floorplan check on B, scan shift on 8 chains, gate-level runs 20 of 20 with
no violation, match loop +0.997 and +0.497 ns, every logic cell within
150 um of a spare of each kind, the port arrival written, the pin order on
B's sides, and the 20 hand-off views equal to BS1's committed list::

  PASS release views: 20 of 20 views of build/b/views equal signoff/derivative_b_views.sha256

Run time: 150 min 18 s, with B beside the base and revision 1 (exit 2, from
B's sign-off alone).
