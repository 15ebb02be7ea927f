======================================
Derivative B: arrangements and closure
======================================

Derivative B lays revision 1's netlist out in the second chip's 1.25:1
outline (core 3,721 sites by 378 rows, die 1,806.24 by 1,451.52 um). Its
netlist is the revision 1 copy of the sources synthesized in full with the
frozen settings (``make b-synth``): 45,166 cells, 6,993 of them registers,
1,374,080 um\ :sup:`2` with the macros, the same file as revision 1's
equivalence netlist. Every run here was made in a working copy with eight
threads, but BL2 (four).

Arrangements at global placement
================================

Two arrangements were laid out through detailed placement on the same
netlist, by the same scripts (``B_ARRANGEMENT``), and compared before any
closure. BP1 is the stacked arrangement: each table's two macros face one
channel of 70.9 um, the upper table in the south-west, the lower table in
the south-east west of the lane, the track table in the north-west and the
calendar in the north-east, all upright, with the descriptor pins in the
centre gap between the two south tables. BP3 is the base's rows in B's
outline: the lower table along the north edge, the track and upper tables as
a pair along the south edge with the 60 um pin channel, and the calendar
turned beside them. BP2 was the rows arrangement with a 40 um ingress strip
under the south row, for the descriptor pins; its spare groups (147, 1,617
spares) stopped global placement at the spare guard of 3.2% (1,613).

The figures come from scripts/slack_classes.tcl on the placed DEF with
``CLASS_SPEF=placement`` (6.5 ns, slow corner, ``func``, ideal clocks and the
placement's wire estimate) and scripts/arrangement_figures.tcl (the spread
of the match unit's registers, and global routing with the flow's layer
adjustments). The base column is the released layout's placement (run S12's
build) under the same scripts.

======================================  ==============  ==============  ==============
Figure                                  Base (S12)      Stacked (BP1)   Rows (BP3)
======================================  ==============  ==============  ==============
Match loop, worst setup (ns)            +0.277          +0.350          +0.206
Match registers, box (um)               1,350 x 885     1,332 x 673     1,004 x 741
Match registers, mean distance (um)     426.7           245.5           265.6
SRAM read, worst setup (ns)             +0.407          +0.407          +0.407
SRAM write, worst setup (ns)            +1.041          +0.839          +0.726
Port paths, worst setup (ns)            +0.077          +0.165          +0.146
Fit pipeline, worst setup (ns)          -0.004          +0.040          +0.131
Global route overflow (Metal2 to 5)     141             0               1,114
Global route wire length (m)            4.05            3.79            4.16
Spare groups (spares)                   129 (1,419)     143 (1,573)     134 (1,474)
Logic other than spares in the lane     0               0               0
======================================  ==============  ==============  ==============

The SRAM read paths are the same in all three, since every read is
registered at the macro's pins and the macro's 5.3 ns clock to output sets
them. The rows arrangement overflows on the vertical layers (Metal2 328,
Metal4 518): its south row covers the south edge from the west corner to the
calendar, so the descriptor pins spread under the macros and their wires
must find the two gaps, and the upper and lower tables' traffic meets the
match core from both long edges. The stacked arrangement routes without
overflow with 9% less wire, and its match registers sit closer together
(mean distance 245 um against 266 um) with 0.14 ns more loop slack. We keep
the stacked arrangement. Its one cost is 9 more spare groups than the rows,
because the channels' openings and the lane's west side leave lattice holes.

.. image:: sitges_trp_b_placed_stacked.png
   :width: 400

.. image:: sitges_trp_b_placed_rows.png
   :width: 400

The stacked and the rows arrangement after detailed placement (BP1, BP3).

Spares in the lane
==================

The first stacked trial kept the base's soft blockage over the bus lane. The
spare script counts points every 30 um over a soft blockage as logic, and
the lane along the core edge has logic on one side only, so 49 coverage
groups were needed and the count reached 1,749 spares against 1,494 (3% of
the logic cells at global placement). The lane is now left out of the logic
region instead, which keeps the synthesized cells off it at global
placement as the blockage did, and spare groups may stand in it. Then the
count was 1,672, still over the 3% guard: the guard took 3% of the logic
cells at global placement, while the specification's ceiling is 3% of the
final layout's placed logic cells, which the repairs and the clock tree
raise by about 7% (50,260 to 53,635 in the released layout). The guard is
now 3.2% of the cells that it counts, and the final share is reported by
``make size``. The released layout's 129 groups are unaffected.

Closure
=======

BL1 is ``make b-layout`` on the stacked arrangement, with the flow's
released settings and repair at 6.5 ns. It took about 10 minutes to GDS.

=======================================  ============  ============
Stage (6.5 ns, flow's estimate)          Setup (ns)    Hold (ns)
=======================================  ============  ============
After the clock tree                     -0.20         +0.10
ECO stage, before its edits              +0.307        +0.074 fast
ECO stage, after                         +0.310        +0.090 fast
=======================================  ============  ============

The ECO stage took back 374 hold buffers and 1,354 repair buffers and
downsized 741 cells, rerouted 1,259 nets, mended 14 slew faults in one round,
and left 0 router DRC violations. The layout has 53,918 cells before fill,
against 56,299 in the released layout's ECO stage input. The base's
clock-tree stage started from -0.88 ns.

Sign-off
========

BS1 is the sign-off of BL1 in the working copy under ``sitges_trp_b``
(7.0 ns) and ``sitges_trp_b_154`` (6.5 ns), each with the base grade's
locked limits and B's own goals. A first run of each passed every check but
the record, since runs/signoff.csv had no rows of B yet. Both were run
again with ``--record``, which wrote B's rows into runs/signoff.csv::

  SIGNOFF PASS sitges_trp_b_154: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ====================  ====================
Figure                                   ``sitges_trp_b``      ``sitges_trp_b_154``
=======================================  ====================  ====================
Setup, slow, func                        +0.810 ns             +0.310 ns
Hold, worst (fast, both modes)           +0.090 ns             +0.090 ns
Setup, scan_shift, slow                  +27.021 ns            +27.021 ns
Match loop (own script)                  +0.997 ns             +0.497 ns
Workload power, typical                  40.00 mW              43.08 mW
Static IR drop, 450 and 406 feed points  0.099%                0.107%
Port registers' mean clock arrival,      1.397 / 1.368 ns      same layout
slow, ``clk`` / ``axi_clk``
Placed cells, cell area                  53,911, 909,604 um2   same layout
DRC, LVS, antenna                        0, 10 of 10, pass     0, 10 of 10, pass
Lines, branches                          99.7%, 98.5%          99.7%, 98.5%
Mutants, control mutants                 28 of 30, 19 of 20    28 of 30, 19 of 20
=======================================  ====================  ====================

The mutant draw is revision 1's, on the same sources, and its survivors are
revision 1's (7, 32 and 97), answered in the F2 record. The sign-off's
formal equivalence of B's netlist against revision 1's RTL passed under
both configurations (``equiv``, ``rtl``).

Own checks (``scripts/signoff_b.sh --checks-only`` on the first runs'
outputs):

* Floorplan check (scripts/check_floorplan.py with flow/config_b.mk) on the
  final DEF: 148 items passed, 12 cells over the lane's west edge by less
  than 5 um. Its failure test (scripts/test_check_floorplan_b.sh) rejects
  raw_in off the east end, a macro turned the wrong way, a die one site
  column over the cap, the other arrangement and a fit flop in the lane.
* Scan: 8 chains (0 to 6 on ``clk``, 978 or 979 flops; 7 on ``axi_clk``,
  145), 6,993 flops; the shift simulation passed on every chain, with no
  macro enable high or unknown in 1,107 shifts.
* Gate-level runs with the 6.5 ns extraction: reset, sweep, the basic case
  of the revision 1 copy (``MIN_WIDTH`` 40) and scan, each at slow, fast
  and derated slow and fast, 20 of 20 passed with no timing check violated
  and every trace equal to zero delay; the failure test passed.
* Spares (``make size`` on B): 1,573 free, every logic cell within 132.8 um
  of a spare of each kind (MUX2 the worst); 3.01% of the 52,338 placed
  logic cells, over the 3% ceiling and listed in signoff/pending.
* Hand-off views: every read-back passed (1,315 arcs and 492 port loads at
  each corner, the GDS XOR of 33 layers empty, the extraction copies equal);
  their checksums are committed as signoff/derivative_b_views.sha256, and
  the pin order passed B's side check.

The first pass of the own checks failed twice on scripts and ran again after
each fix: the pin order held B's pins to the released sides (it now takes
``--sides derivative-b``), and the hold-cell report stopped on a hold path
that starts at an input port.

Revision 2 dry run on B
=======================

BM2 is ``make b-eco-dry-run`` in the working copy on BL1: revision 2 by the
revision ties alone (2 edits, 4 nets touched, 0 router DRC, 0 antenna), then
the sign-off under ``sitges_trp_b_rev2_154`` at 6.5 ns with its ``[frozen]``
table, run with ``--record`` to write its rows::

  SIGNOFF PASS sitges_trp_b_rev2_154: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, resized or moved, 2 nets
rerouted, and no change to the base layers, pins, pin order, outline or
TopVia1 to TopMetal2. Setup is +0.310 ns, hold +0.090 ns, power 43.08 mW.
The revision number is 2, the next one that neither chip has released (the
base's revision 2 was a dry run too). A first attempt, BM1, was stopped by
the machine's memory limit while four sign-offs ran at once; its second
run failed the power check because the workload's run name no longer
matched B's bench runs once they carried ``+cases=``, and the 6.5 ns
configurations now name the workload by its plusargs.

Spare share (BL2)
=================

B's 1,573 spares are 3.01% of its 52,338 placed logic cells, 3 cells over
the specification's 3% ceiling (listed as ``spare_share_b``). Two earlier
changes lowered the count: taking the lane out of the logic region instead
of a soft blockage (1,749 to 1,672 at placement) and the spare guard at
3.2% of the cells counted at placement (section "Spares in the lane"). The
count is set by the lattice: the spare script aims its groups at 120 um
from every logic cell, while B's worst cell lies 132.8 um from a spare of
its kind, 17.2 um inside the 150 um reach.

BL2 is a trial of a third change: the lattice aimed at 128 um, a one-line
change of flow/spares.tcl made only in a second working copy of 0678e6f
(``make b-synth`` and ``make b-layout`` on 4 threads, 3 min 52 s, beside
the release run S14). It was not committed and is not B's released
layout::

  Spares: 121 groups (65 lattice, 31 dense, 25 coverage) of 11 cells, 1331 spares, 2.67% of 49786 logic cells
  ECO: after slow setup 0.282 hold 0.256
  ECO: after fast setup 1.984 hold 0.082
  ECO: router DRC violations 0

=========================================  ============  ============
Figure (final DEF, own scripts)            BL1 (120 um)  BL2 (128 um)
=========================================  ============  ============
Spare groups, spares                       143, 1,573    121, 1,331
Placed logic cells, spares apart           52,338        52,697
Spare share of the placed logic cells      3.01%         2.53%
Worst distance to a spare of a kind (um)   132.8 (MUX2)  140.8 (BUF2)
Setup at 6.5 ns, flow's estimate (ns)      +0.310        +0.282
Hold, fast, flow's estimate (ns)           +0.090        +0.082
=========================================  ============  ============

BL2 meets both the 3% ceiling and the 150 um reach, with 9.2 um to spare
on the reach. It was made after the release run S14 had started on BL1's
layout. Taking it changes B's placement, routing and every view, so it
needs B's sign-off under both grades, a new view list, B's revision 2 dry
run and a new release run, which did not fit this release; the miss stays
listed for BL1, and BL2's aim is the change for B's next layout. BL2 was
not signed off, so its figures are the flow's and the project's scripts'
only.

Release run
===========

S13, the first release run from a clean checkout, rebuilt the base and
revision 1 to their committed lists with SIGNOFF PASS under all four
configurations, and B's layout and views to BS1's, but B's sign-off failed:
its bench read the metal fix's copy of the cases, which a clean checkout
has not yet made when B runs beside the base. The fix and the run are in
runs/signoff-s13.rst.

S14, the release run of 1.5 from a clean checkout of 0678e6f, gave SIGNOFF
PASS under all six configurations, B's among them, with every figure of B
equal to BS1's and B's 20 views equal to their committed list; M6, the
revision 2 dry runs after it, is in the same record,
runs/signoff-s14.rst.
