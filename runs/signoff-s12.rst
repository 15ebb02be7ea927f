===============================================
S12 and M5: release 1.4 from a clean checkout
===============================================

S12 is the release run of 1.4: ``make signoff`` on a clean checkout of
c83a3e2, with an empty home folder, 8 threads (``CORES=8``, as S11) and
``SIGNOFF_ARGS=--record``. It rebuilds release 1.3's layout from the
released RTL and scripts, signs it off under both grades, holds its views to
release 1.3's committed checksums, then builds revision 1 on it by spares
alone and signs that off under both grades. M5 is ``make eco-dry-run`` in
the same checkout after S12. Both ran on 2026-12-24; the log lines below
are copied from their output.

Base: release 1.3 rebuilt
=========================

::

  SIGNOFF PASS sitges_trp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_154: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS release views: 20 of 20 views of build/layout/views equal signoff/release_1.3_views.sha256

The sign-off's figures equal S11's to the last digit that it writes
(``--record`` rewrote runs/signoff.csv without a change): setup +0.742 ns
at 7.0 ns and +0.242 ns at 6.5 ns, hold +0.077 ns, power 41.106 and 44.263
mW, 44,962 synthesized cells, cell area 916,321 um2. The project's own checks
after it give the match loop +0.958 and +0.458 ns, the port registers' mean
``clk`` arrival 1.497 ns slow and 0.646 ns fast (+0.4 and -1.0 ps against
release 1.2), gate-level 20 of 20 runs, and the hand-off views' read-back
with every check and its failure tests passing (18 of 18). The view
checksums, GDS and SPEF among them, equal release 1.3's list, so the fix
starts from S11's layout.

The lock check does not apply in a checkout that has no locked limits
beside it; ``signoff lock`` on c83a3e2 in the working copy gave LOCK PASS.

Revision 1 on the rebuilt layout
================================

::

  spare patch: 323 edits written to build/metal_fix/edits.txt
  METAL ECO: edits applied 323
  METAL ECO: nets touched 218
  METAL ECO: antenna violations 0
  METAL ECO: router DRC violations 0
  SIGNOFF PASS sitges_trp_metal_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_metal_fix_154: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Before routing, the equivalence check proved the patched netlist equal to
the revision 1 RTL (verdict EQUIVALENT, exit 0, certificate accepted). The
sign-off's figures equal F2's: setup +0.742 and +0.242 ns, hold +0.077 ns, power
41.167 and 44.329 mW on the 1.3 workload, 45,159 synthesized cells of the
revision 1 RTL, frozen check 8 of 8 (0 cells added, removed, resized or
moved), DRC and LVS clean, coverage 99.7% lines and 98.5% branches, and the
same mutant survivors (7, 32, 97). The 20 hand-off views of revision 1
(``make metal-views`` inside ``make signoff``) have the SHA-256 sums listed
for F2 in runs/metal-fix-f2.rst, all 20 equal, so F2's figures taken from
its extraction (compare cone, eject decision, ``ack_rdata``) hold for this
layout unchanged.

The project's own checks of the fix, run by ``make signoff`` after the
sign-off:

* Match loop +0.954 and +0.454 ns, single cycle.
* Scan: used-spare list agrees with the netlist (91 used, 1,328 free); all
  10 used spare flops on chains; chain 4 985 flops and chain 6 979; scan
  shift through all 8 chains (6,993 flops) passes.
* Gate-level with the 6.5 ns extraction: 20 of 20 runs, 0 timing checks
  violated, every trace equal to zero delay; the failure tests of the
  runner pass.
* Masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 change;
  every other layer's XOR is empty.
* Release views again after the fix: 20 of 20 equal to release 1.3's list.
* Port arcs against release 1.3's Liberty: fails at 10 ps as in F2 (46 of
  2,645 tables and 1,476 loads at slow, 30 at typical and fast) and is
  listed in signoff/pending (``metal_ports``).
* Spares left: 1,328 free; 6,956 logic cells beyond 150 um of a free spare
  of some kind, worst 344.0 um (MUX2), as in F2; listed in signoff/pending
  (``spare_reach_metal_fix``).

``make signoff`` took 159 min 15 s and exited 0.

Revision 2 dry run (M5)
=======================

``make eco-dry-run`` after S12 in the same checkout (73 min 36 s, exit 0):
the revision field raised from 1 to 2 by two tie moves, 2 edits and 4 nets
touched, 0 router DRC and 0 antenna violations; the fix's RTL at revision 2
synthesized with the frozen settings (45,060 cells) for the equivalence.

::

  SIGNOFF PASS sitges_trp_metal_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_metal_rev2_154: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Frozen against S12's fixed layout, at both grades: 0 cells added, removed,
resized or moved, 2 nets rerouted. Setup +0.742 and +0.242 ns, hold +0.077
ns, power 41.167 and 44.329 mW, as M4 (``--record`` rewrote
runs/signoff.csv without a change).

Not run or not met
==================

* The two listed misses above, as in F2.
* The lock check inside the sign-off, which needs the locked limits beside
  the checkout; it ran as ``signoff lock`` in the working copy instead.
* Mutant survivors 7, 32 and 97 of the fix's draw (runs/bench.rst).
