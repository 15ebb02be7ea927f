==============================
Sitges-TRP integration notes
==============================

``sitges_trp`` is a flat IHP SG13G2 hard block, 2040.48 by 1285.20 um, with
seven RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs inside. It comes in two speed
grades from one layout: 142.9 MHz (7.0 ns on ``clk``, 14.0 ns on
``axi_clk``) and 153.8 MHz (6.5 ns and 13.0 ns). The layout is closed at
6.5 ns at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and for
hold at the fast corner as well. These notes give what the chip needs to
place, power, clock, reset and test it. Port functions and registers are in
the Sitges-TRP interface description, the function in the Sitges-TRP
specification. The layout carries function revision 3 (section "Revision
3"), as does derivative B (section "Derivative B").

Every figure here is from run S19, the release run of 1.8 (``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 5e8c97d). S19 signs the
base layout off twice, as configuration ``sitges_trp`` at 142.9 MHz and as
``sitges_trp_154`` at 153.8 MHz, and derivative B as ``sitges_trp_b`` and
``sitges_trp_b_154``, with ``SIGNOFF PASS`` for all four. The worst setup
slack of the base at the slow corner is +0.684 ns at 142.9 MHz and
+0.184 ns at 153.8 MHz, and the worst hold slack is +0.071 ns at the fast
corner for both. The project's own checks beside the sign-off passed as
well, so ``make signoff`` ended with exit status 0. Where a figure depends
on the grade (the margins between the clocks, the reset recovery and the
power and IR figures), both are given. Clock
insertion, the reset trees, the port arcs, scan and the physical figures
are the same for both. A few figures were derived from S19's build after
the run, with the project's own scripts and nothing rebuilt, and each says
so where it appears. The chip should take the port arcs from the models of
S19's hand-off views, whose read-back (``make views``, files
``readback/summary_*`` in the views folder) times them in a chip-level
session beside the routed block with the sign-off extraction. Runs are
listed in the project's run table.

Views
=====

``make views`` writes the hand-off views into build/layout/views:

=========================================  ==========================================================
File                                       Content
=========================================  ==========================================================
``sitges_trp.gds``                         final layout, top cell ``sitges_trp``, without timestamps
``sitges_trp.def``                         final layout as DEF
``sitges_trp.lef``                         abstract
``sitges_trp.v``, ``sitges_trp_pg.v``      final netlist, without and with supply connections
``sitges_trp_slow_1p08V_125C.lib``         timing model, slow corner
``sitges_trp_typ_1p20V_25C.lib``           timing model, typical corner
``sitges_trp_fast_1p32V_m40C.lib``         timing model, fast corner
``sitges_trp_*.checks``                    worst path of each timing group, as each model was written
``*.spef``                                 parasitics of the sign-off extraction, one per corner,
                                           with a blank ``*DATE``
``sitges_trp_func_143.sdc``                constraints of the functional mode at 142.9 MHz, after the
                                           clock tree
``sitges_trp_func_154.sdc``                constraints of the functional mode at 153.8 MHz, after the
                                           clock tree
``sitges_trp_scan_shift_143.sdc``          constraints of the shift mode at 142.9 MHz
``sitges_trp_scan_shift_154.sdc``          constraints of the shift mode at 153.8 MHz
``sitges_trp_pins.txt``, ``.csv``          pin order
``SHA256SUMS``                             checksums of the above
=========================================  ==========================================================

The Liberty models, the abstract, the netlists, the extractions and the GDS
are those of the one layout and serve both grades. Only the constraints come
per grade. The two functional files differ only in the clock periods and in
the maximum delay from the reset inputs, which is one ``clk`` period. Shift
runs at 40 ns at either grade, so the two shift files are equal. The models
were written under the 153.8 MHz constraints, and so were the ``.checks``
files. Their port arcs do not depend on the period (see Ports below).

Each view is read back once in the tool that would consume it before the
target passes (see Checks of the views below).

The checksums of release 1.8's views are kept in signoff/base_views.sha256
and, for derivative B, in signoff/derivative_b_views.sha256. S19 wrote both
lists (``make signoff`` with ``SIGNOFF_ARGS=--record``), 20 views each.
``make views-check`` and ``make b-views-check`` hold a rebuild's views to
them, and ``make signoff`` runs both at its end.

``make views`` writes the hand-off GDS through KLayout's writer with its
timestamps off, which leaves zeros in every date field, and copies each
extraction with ``*DATE ""``, so a rebuild of the same layout repeats every
checksum. Sign-off still reads the GDS that the layout flow wrote. The
hand-off copy must equal it layer by layer, which the read-back checks (see
Checks of the views below).

Clocks
======

``clk`` and ``axi_clk`` must come from one root. ``axi_clk`` has half the
frequency, and each of its rising edges must fall on a rising edge of
``clk``. The block times the two as one synchronous system, with no
synchronizer between them, so the chip must balance them at the block's
pins.

The skew that the block tolerates between the two pins follows from the
worst paths between them (func mode, sign-off extraction, no input drivers
as in the models, 50 ps hold and 210 ps setup uncertainty already included).
The read-back summaries of S19 give them at 153.8 MHz. The 142.9 MHz column
comes from the same read-back of S19's views and extraction under the
142.9 MHz constraints (``TRP_GRADE=143``), derived from S19's build after the
run, which gives the same paths with 0.500 ns more setup slack and the same
hold slack:

===============  ==========================  ==========  ==========  ===========================================
Check, corner    Path                        142.9 MHz   153.8 MHz   Allows
===============  ==========================  ==========  ==========  ===========================================
hold, fast       ``axi_clk`` to ``clk``      +0.262 ns   +0.262 ns   ``clk`` up to 0.262 ns later than ``axi_clk``
hold, fast       ``clk`` to ``axi_clk``      +0.109 ns   +0.109 ns   ``clk`` up to 0.109 ns earlier than ``axi_clk``
setup, slow      ``axi_clk`` to ``clk``      +0.650 ns   +0.150 ns   ``clk`` up to that much earlier
setup, slow      ``clk`` to ``axi_clk``      +3.807 ns   +3.307 ns   ``clk`` up to that much later
===============  ==========================  ==========  ==========  ===========================================

Hold at the fast corner binds at both grades, so ``clk`` must arrive at its
pin between 0.109 ns before and 0.262 ns after ``axi_clk``, at every corner
and including the chip tree's own variation. The worst hold paths are the
read data of the register file (``u_regs.ack_rdata`` to
``u_bridge.s_axi_rdata``) and the handshake's synchronizer
(``u_handshake_sync.q`` to ``u_regs.hs_ok_core``). At 153.8 MHz setup from
``axi_clk`` to ``clk`` leaves 0.150 ns (``u_bridge.req_addr`` to
``u_regs.cfg_len_k``), only 0.041 ns more than the room that hold gives an
early ``clk``. At 142.9 MHz it leaves 0.650 ns.

Each clock pin drives the block's own tree. ``clk`` has its root buffer
far from the pin, so its pin load is large. Below the root, 34 clock gates
(sg13g2_slgcp_1) each feed a subtree of their own register bank.
``axi_clk`` passes five delay cells (``clock_balance*``) ahead of its root
buffer, which bring its mean arrival close to release 1.2's (see below). The
tree does not depend on the grade:

=============  ===========  ====================================  ====================================
Clock          Pin load     Insertion to registers, slow          Insertion to registers, fast
=============  ===========  ====================================  ====================================
``clk``        97.2 fF      1.397 to 1.582 ns, mean 1.483 ns      0.596 to 0.714 ns, mean 0.662 ns
``clk`` SRAMs               1.397 to 1.471 ns, mean 1.437 ns      0.599 to 0.661 ns, mean 0.625 ns
``axi_clk``    17.2 fF      1.626 to 1.634 ns, mean 1.629 ns      0.701 to 0.709 ns, mean 0.705 ns
=============  ===========  ====================================  ====================================

Insertion is the late arrival of the rising edge at the register clock pins
from the block's pin, over 7,177 ``clk`` registers (the 14 SRAM clock pins
among them, which the second row gives apart) and 146 ``axi_clk`` registers
(S19's read-back summaries). The pin load at the fast corner is 82.2 fF on
``clk`` and 14.3 fF on ``axi_clk``. The gated registers count with the rest,
since each gate's subtree is balanced into the tree. The port budgets below
count from the mean arrival at the port registers, so the chip's tree should
deliver the clocks of the registers that talk to the block about one
insertion delay after the block's clock pins.
With the constraints' clock drivers, the sign-off reads that mean arrival as
1.509 ns on ``clk`` and 1.579 ns on ``axi_clk`` at the slow corner and 0.656
and 0.679 ns at the fast corner (``port_arrival.rst`` in S19's clock tree
report). Against release 1.2's that is 11.9 ps later on ``clk`` at the slow
corner and 8.6 ps later at the fast corner, and 25.5 and 30.3 ps later on
``axi_clk``. The project's check allows 50 ps at both corners, so a chip
that kept release 1.2's clock budget is within 50 ps of it with this
release's views.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite bridge. Both are
low active, asserted asynchronously and released through a two-flop
synchronizer in their own clock domain, so the release may come at any time.
Each must be held low for at least four ``axi_clk`` cycles (eight ``clk``
cycles, 56 ns at 142.9 MHz and 52 ns at 153.8 MHz) with both clocks running,
because the synchronizers and the handshake reset between the two domains
must be cleared.

============================  ==================================================================
Reset                         At the ports
============================  ==================================================================
``rst_n`` alone               ``up_ready``, ``lo_ready`` and ``valve_valid`` low. Core register
                              accesses complete with SLVERR until the bridge sees the core
                              again; ``STATUS`` keeps answering. After release a 256-cycle
                              sweep clears the track table and the calendar, and the ready
                              outputs rise 258 to 266 ``clk`` cycles after the first edge that
                              sees ``rst_n`` high.
``axi_rst_n`` alone           Every AXI output low. The core runs on with its configuration.
                              The first access may start in the first ``axi_clk`` cycle after
                              release.
either                        The raw-line bus keeps its two-cycle latency.
============================  ==================================================================

The reset inputs are timed as recovery and removal against their clocks,
and each synchronizer's release reaches its registers through a buffer tree
of its own (the core's 228 buffers in 5 levels, the bridge's 16 in 4, from
S19's reset report). The worst slack is removal at the fast corner, +0.456 ns
on the bridge's tree at both grades, since removal does not depend on the
period. Recovery at the slow corner leaves at least +4.858 ns at 142.9 MHz
and +4.358 ns at 153.8 MHz (slack checks of the two sign-offs). The timing
models give the resets recovery arcs only.

Ports
=====

Every output comes from a flop through a buffer, and no input reaches an
output through logic alone. The block was closed against the budgets below,
which count from the mean clock arrival at the port registers. The chip must
meet them at the block's pins.

===============  ===========  ===========  ============  ======
Interface        Clock        Input delay  Output delay  Edge
===============  ===========  ===========  ============  ======
``up_*``         ``clk``      2.8 ns       2.8 ns        west
``lo_*``         ``clk``      2.8 ns       2.8 ns        west
``raw_in``       ``clk``      3.5 ns                     west
``raw_out``      ``clk``                   3.5 ns        east
``valve_*``      ``clk``      3.2 ns       3.2 ns        east
``s_axi_*``      ``axi_clk``  6.3 ns       6.3 ns        north
===============  ===========  ===========  ============  ======

The budgets are the same at both grades, because the neighbours do not get
faster with the block's clock. At 153.8 MHz the block's own share of each
port path is therefore 0.5 ns shorter (1.0 ns on AXI4-Lite).

The written models give these arcs, worst over each interface, in ns, from an
ideal clock edge at the block's clock pin (so the block's insertion is
inside them), with no input driver and the constraints' output loads (10 fF,
20 fF on ``raw_out``):

===============  ======  ======  ========  ========  ======  ======  ========  ========
Interface        Setup   Hold    Out max   Out min   Setup   Hold    Out max   Out min
\                slow    slow    slow      slow      fast    fast    fast      fast
===============  ======  ======  ========  ========  ======  ======  ========  ========
``up_*``         -0.073  0.885   2.739     2.392     -0.133  0.422   1.107     0.973
``lo_*``         -0.005  0.935   2.680     2.336     -0.108  0.452   1.072     0.938
``raw_in``       -0.399  1.028                       -0.232  0.482
``raw_out``                      2.424     1.910                     0.982     0.787
``valve_*``      1.348   0.730   2.907     2.205     0.545   0.306   1.142     0.889
``s_axi_*``      0.585   1.177   2.331     1.960     0.182   0.518   0.980     0.836
===============  ======  ======  ========  ========  ======  ======  ========  ========

A negative setup means that data may arrive after the clock edge at the
pin. Hold reaches about 1 ns at the slow corner because the block's clock
insertion (about 1.5 ns) is longer than the short path from an input pin to
its register. Timed against a chip clock that arrives with the block's
insertion, as the budgets assume, the inputs need no hold beyond the
budget's minimum delay of zero. Each model arc lies within 5% (at least
10 ps) of the routed block's own timing at its corner, over all 1,315 arcs
and 492 port loads, at each of the three corners. ``make views`` reads the
models back under the 153.8 MHz constraints. Read back under the 142.9 MHz
constraints, derived from S19's build after the run, the same models and
block give the same arcs and pin loads, within 1 ps, so the table holds for
both grades.

Caveats of the models:

* They were written without the input drivers of the constraints, since a
  model would count a driving cell into every arc. The chip times its own
  drivers.
* Their setup and hold checks include the block's 5% on-chip variation, but
  their delay arcs do not. The chip must apply its derate to the model as to
  any cell; without it, clock-to-output reads about 5% short (max) and 5%
  long (min).
* Their clock-tree figures (``min_clock_tree_path`` and
  ``max_clock_tree_path``) read 1.330 and 1.507 ns for ``clk`` and 1.549 and
  1.556 ns for ``axi_clk`` at the slow corner and zero input slew (rising
  edge). They do not follow the block's early and late insertion in the
  clock table above, which the read-back measured on the routed block; the
  chip's tree should be balanced to that table.
* The SRAMs are timed by the kit's Liberty views, whose fast view is at
  -55 C beside the cells' -40 C. The SRAMs' inside is not in these models
  beyond their pin timing.

Physical
========

=========================  ================================================================
Item                       Value
=========================  ================================================================
Outline                    2040.48 by 1285.20 um rectangle, origin at the lower left
Core                       10.08 um in from each side in x, 11.34 um in y
Signal pins                Metal3 on the west and east edges, Metal2 on the north and south
                           edges, 1.0 um deep
Pin order                  ``sitges_trp_pins.txt`` (by edge, then along it)
Blocked layers             Metal1 to TopMetal1 over the whole block
Free for the chip          TopMetal2 (nothing is drawn on it)
Supply pins                TopMetal1 straps, vertical, 4.0 um wide, 60.0 um pitch per net,
                           33 each; first VDD strap centred at x = 56.95 um, first VSS at
                           x = 86.95 um, from the die's lower left
Metal density fill         not inserted; left to the chip
=========================  ================================================================

The pins follow the data flow. Descriptors (``up_*``, ``lo_*``) and the
raw-line bus input enter on the west edge, the raw-line bus output and the
valve port leave on the east edge with each ``raw_out`` bit level with its
``raw_in`` bit, AXI4-Lite, the clocks, the resets, ``scan_en`` and
``scan_mode`` sit on the north edge, and the scan chain pins in the west
quarter of the south edge. That is 228 pins west, 118 north, 130 east and
16 south.

The chip connects to the block's supply from TopMetal2 with vias onto the
TopMetal1 straps.

Antennas pass the sign-off command's check in S19, which reads the
technology LEF's rules. The stricter probe with a form of the kit's antenna
deck, run outside ``make signoff`` on run S5's GDS, was not repeated on
S19's GDS, so S19 has no figure from it. Nets that the chip routes to the
pins are the chip's to protect.

The fill puts decap cells in every gap of four sites or more: 47,226
sg13g2_decap_8 and 8,348 sg13g2_decap_4, 1.825 nF between VDD and VSS at the
typical corner (SPICE AC analysis of the kit's cell netlists at 1.2 V,
``decap.log`` of S19's final layout).

Power
=====

Power at the bench's workload (four objects per camera line, one lower object
matched per cycle) is given at the typical corner, from the activity of an
RTL simulation without cell delays, so glitch power is left out. Each
sign-off runs the workload at its own period. Since release 1.6 the
workload is 13,200 camera lines long instead of 800 and keeps the block busy
for most of the run, so the workload figures below, all on the longer
workload, are about 2.6 times those of releases before 1.6. Release 1.5's
derivative B, measured on both, drew 40.00 and 43.08 mW on the old workload
and 103.95 and 111.95 mW on the new one, at 7.0 and 6.5 ns. At rest
(clocks running, both resets released, no descriptor or AXI traffic) the
block draws the idle figures below, once by the router's timing session and
once by OpenROAD's report_power, which the sign-off's power check uses:

==================================  ==========  ==========
Figure (typical corner)             142.9 MHz   153.8 MHz
==================================  ==========  ==========
Workload, total                     103.49 mW   111.44 mW
Workload, clock network             13.57 mW    14.61 mW
Workload, SRAMs                     39.99 mW    43.07 mW
Workload, leakage                   0.05 mW     0.05 mW
Idle, router's timing session       6.86 mW     7.38 mW
Idle, OpenROAD's report_power       9.29 mW     10.00 mW
==================================  ==========  ==========

The workload figures come from the power checks of the two sign-offs. The
workload takes nearly the same energy at both grades (47.97 uJ at each),
so its power follows the clock. The idle run in ``make signoff`` is at
153.8 MHz only.
The 142.9 MHz idle figures come from the same idle run on S19's final layout
and typical extraction with ``POWER_GRADE=143``, derived from S19's build
after the run. At rest most of the power is the clock tree down to the gates
and the flops that are never gated, the raw-line bus among them. The 1,496
spare cells (136 groups of eleven) only leak (about 0.2 uW, summed from the
idle run's table of instances after the run).

The block's supply pins are its TopMetal1 straps (vertical, 4 um wide, 60 um
apart on each net). Static IR drop is computed with the chip's supply
assumed to reach them from a TopMetal2 grid across them, so the straps are
held at the supply only where the two cross, and the drop is counted from
there down to the cells.

======================  ===========================================================
Item                    Assumed chip grid
======================  ===========================================================
Straps                  TopMetal2, horizontal, 15 um wide
Pitch                   100 um on each net, VDD and VSS alternating 50 um apart
Offset                  first VDD centre 25 um, first VSS centre 75 um above the
                        block's lower edge
Via at each crossing    TopVia2 array of 2 by 7 cuts, 0.9 um square at 1.96 um pitch
Crossings in the block  431 on VDD, 432 on VSS
======================  ===========================================================

The grid keeps to the kit's TopMetal2 rules (SG13G2 layout rules). Lines
wider than 5 um over a parallel run of more than 50 um must be 5 um apart
(TM2.bR), and these are 35 um apart. Two 15 um straps in every 100 um cover
30% of TopMetal2, within its global density of 25% to 70% (TM2.c, TM2.d),
and a 15 um line needs no slits. The vias follow the TopVia2 rules: 0.9 um
cuts (TV2.a) spaced 1.06 um (TV2.b), enclosed by 0.5 um of TopMetal1 (TV2.c)
and of TopMetal2 (TV2.d), so a 4 um strap takes two cuts across it. The
crossings are generated from the final DEF by scripts/feed_points.py into
signoff/feed_points_100.toml (and _200.toml for twice the pitch, with the
first VSS centre at 125 um, which gives 232 crossings on VDD and 200 on VSS),
which the sign-off reads as its power sources.

The specification gives the block 1.5% of the 3% rail budget, and the
chip keeps the rest for its own grid down to the crossings. Both sign-offs
check that share.

==========================================  =================  =================
Feed (run S19)                              VDD                VSS
==========================================  =================  =================
Crossings at 100 um pitch, 142.9 MHz        0.108% (1.29 mV)   0.139% (1.66 mV)
Crossings at 100 um pitch, 153.8 MHz        0.116% (1.39 mV)   0.149% (1.79 mV)
Crossings at 200 um pitch, 153.8 MHz        0.120% (1.44 mV)   0.154% (1.85 mV)
==========================================  =================  =================

The drop at 200 um pitch was computed at the faster grade only, which draws
the larger current. It was not derived at 142.9 MHz.

The worst VDD point is the output buffer of ``raw_out[82]`` at the east edge
(``output8860`` at 2028.9, 952.4 um, and its neighbour ``output8862`` of
``raw_out[84]`` at 142.9 MHz). It lies east of the last VDD strap
(x = 1976.95 um), so its rail is fed from one side only. At 153.8 MHz the
stacked vias that join that rail to the strap, from Metal1 up to TopMetal1
(about 9 ohm a stack), carry 30.1 uA (0.27 mV), so they explain only a
small part of the 1.39 mV, whose path was not traced further. The worst VSS
point lies among the raw-line bus repeaters (``rebuffer9154_kept70884`` at
656.3, 865.3 um). Most of its drop is in the stacks at either end of its
stretch of rail. At 153.8 MHz the west one carries 118.9 uA (1.07 mV) and
the east one 94.5 uA (0.85 mV), because the repeaters crowd that stretch
(275 uW between the two stacks). Doubling the chip's pitch adds at most
0.06 mV. The figures leave out the TopVia2 arrays (0.16 ohm each) and the
chip's own grid, and they follow where the placer puts the port buffers and
the bus repeaters. The stack currents come from scripts/ir_stacks.py on the
outputs of S19's ir check at 153.8 MHz, derived from S19's build after the
run.

Test
====

==============  ===========  ==============  ============================  ===========================
Chain           Clock        Flops           In                            Out
==============  ===========  ==============  ============================  ===========================
0 to 6          ``clk``      1,023 or 1,024  ``scan_in[0]`` to ``[6]``     ``scan_out[0]`` to ``[6]``
7               ``axi_clk``  146             ``scan_in[7]``                ``scan_out[7]``
==============  ===========  ==============  ============================  ===========================

The chains hold all 7,309 flops, mux-D scan flops stitched by location. No
chain mixes clocks. ``scan_en`` high selects the scan inputs; ``scan_mode``
high holds every reset synchronizer's output released, so the flops shift
while ``rst_n`` and ``axi_rst_n`` are in any state. Shift is timed at 25 MHz
at either grade (40 ns on both clocks; worst slack +26.900 ns setup at the
slow corner and +0.071 ns hold at the fast corner). The 34 clock gates
(sg13g2_slgcp_1) pass the clock while ``scan_en`` is high, and ``scan_en``
reaches the flops and gates through a buffer tree of its own. The SRAMs are
not in the chains. Their BIST ports are tied off inside the SRAM wrapper, and
every macro enable is held low while ``scan_en`` is high, so shifting never
writes a macro. The scan shift simulation of S19 shifted a pattern through
all eight chains with no macro enable high or unknown in 1,152 shifts.

In functional operation the chip must tie ``scan_en`` and ``scan_mode`` low.

Checks of the views
===================

``make views`` reads each view back in a fresh session:

* the abstract and each timing model in a chip-level timing session (a
  wrapper that instantiates the block), against the routed block with the
  sign-off extraction at the same corner, over every port arc;
* each mode's constraints at each grade with the hand-off netlist and slow
  extraction, which must give the final layout's worst paths (in S19 the
  read-back's own session found func setup +0.684 ns at 142.9 MHz and
  +0.184 ns at 153.8 MHz with hold +0.206 ns, and scan_shift setup
  +26.900 ns with hold +0.264 ns, all at the slow corner);
* the GDS in KLayout: one top cell, the die outline, every expected layer,
  nothing on TopMetal2;
* the GDS against the one that sign-off read, by an XOR of every layer in
  KLayout, each of which must be empty, and a comparison of every label (33
  layers and 2,734,570 labels on S19's layout);
* each extraction against the sign-off's own, line by line, the date line
  apart.

A test script sees each comparison fail once on a bad view (18 cases in
S19), among them the slow model compared at the fast corner and the
153.8 MHz functional constraints with a 7.0 ns ``clk``. The XOR and the
extraction copies are tested on small layouts and extractions of their own
(``make script-tests``), where a wire moved by 5 nm, a shape moved in a cell
that is placed twice, a missing or extra layer and a moved label each fail.

Revision 3
==========

Both layouts of release 1.8 carry function revision 3, and ``PARAM``
[15:12] reads 3. Revision 2 keeps revision 1's register ``MIN_WIDTH`` (byte
address 0x06C) and its width rule, and changes what the drain does to its
bookings when it jumps, how fast the window issues in dense traffic and what
a reset does to an access that it cuts. Revision 3 keeps revision 2 and
mends one case of the drain. A backward jump that wraps after a stop of the
whole line of 2^19 lines or more now clears every booking, where revision 2
kept a booking left 2^19 lines or more ahead and sent its mask 2^19 lines
after its own line. The interface description gives what host software
sees of each revision (sections "Registers" and "Ejection and outcome").

Both layouts were laid out again from the sources, so each is a new
tape-out with new masks and new views. The chip takes every view of this
release anew, and no mask or port arc comparison with an earlier layout
applies. The metal fix of release 1.4 is no longer built. The base keeps
release 1.3's outline, pins, pin order, macro positions and supply straps,
and B those of release 1.5. The scan chains were stitched anew on each
layout (section "Test"), so the tester's patterns must come from this
release's netlists and chain reports.

Derivative B
============

Derivative B is this block's function in the second chip's slot: the same
ports, clocks, modes, registers and behaviour, revision 3 included
(``PARAM`` [15:12] reads 3), laid out in a 1.25:1 outline with its ports on
other edges. It is a block of its own for the chip, with its own views.
Everything in this section is from the release run S19, which synthesized
B from the sources in full, laid it out beside the base and signed it off
as ``sitges_trp_b`` (142.9 MHz) and ``sitges_trp_b_154`` (153.8 MHz). The
worst setup slack at the slow corner is +0.769 ns at 142.9 MHz and
+0.269 ns at 153.8 MHz, and the worst hold slack is +0.080 ns at the fast
corner for both. B's views are written by the recipes of this block's views
(``make b-signoff``) into build/b/views, and their checksums are listed in
signoff/derivative_b_views.sha256 (``make b-views-check``).

=========================  ================================================================
Item                       Value
=========================  ================================================================
Outline                    1806.24 by 1451.52 um rectangle (2,621,793 um2), origin at the
                           lower left
Core                       10.08 um in from each side in x, 11.34 um in y (3,721 sites by
                           378 rows)
Signal pins                Metal3 on the west and east edges, Metal2 on the north and south
                           edges, 1.0 um deep; 134 west, 96 north, 34 east, 228 south
Pin order                  ``sitges_trp_pins.txt`` of B's views (by edge, then along it)
Blocked layers             Metal1 to TopMetal1 over the whole block
Free for the chip          TopMetal2 (nothing is drawn on it)
Supply pins                TopMetal1 straps, vertical, 4.0 um wide, 60.0 um pitch per net,
                           30 VDD and 29 VSS; first VDD strap centred at x = 30.08 um,
                           first VSS at x = 60.08 um
=========================  ================================================================

==============================  ==========  ===========  ===================================
Ports                           Edge        Pitch        Place
==============================  ==========  ===========  ===================================
``up_*`` then ``lo_*``          south       1.44 um      centre gap between the two object
                                                         tables, x about 744 to 940 um
``raw_in[95:0]``                south       0.96 um      east end, in the bus lane
``raw_out[95:0]``               north       0.96 um      east end, each bit above its
                                                         ``raw_in`` bit
``valve_*``                     east        1.44 um      below the calendar, y 1,253 to
                                                         1,300 um
scan, resets, test control,     west        2.52 um      from y = 555 um up, in that order,
clocks (5.04 um), ``s_axi_*``                            between the track table and the
                                                         upper object table
==============================  ==========  ===========  ===================================

The bus lane runs along the east edge, x 1695.8 to 1796.2 um. Between the
two stage fences (y 139.9 to 1311.7 um) it should hold only the bus's own
cells, buffers, ties, fill, decap, antenna cells and spares. S19's check of
B's routed layout passed, with 22 other cells reaching over the lane's
edge by less than 5 um and none deeper inside.

B carries 1,518 spare cells (138 groups of eleven). S19's spare reach check
on B's routed layout passed. No cell lies more than 122.8 um from the
nearest free spare of each kind, within the 150 um limit.

The seven macros stand upright. Positions are the lower left corners of
their boxes, in um:

===============================  ================  ====  ================
Macro                            Position          DEF   Pins face
===============================  ================  ====  ================
``u_upper_table.u_ram_lo``       10.08, 11.34      FS    north (channel)
``u_upper_table.u_ram_hi``       10.08, 219.24     N     south (channel)
``u_lower_table.u_ram_lo``       972.48, 11.34     FS    north (channel)
``u_lower_table.u_ram_hi``       972.48, 219.24    N     south (channel)
``u_track_table.u_ram_lo``       10.08, 1096.20    FS    north (channel)
``u_track_table.u_ram_hi``       10.08, 1303.21    N     south (channel)
``u_calendar.u_ram``             972.48, 1303.21   N     south
===============================  ================  ====  ================

The port budgets outside the block are those of section "Ports". B's own
insertion delay is in its timing models, and it is not the base's: the
chip balances B's clock to B's views. The models give these arcs, worst
over each interface, in ns, read back from the models and checked against
the routed block (the read-back summaries of B's views):

===============  ======  ======  ========  ========  ======  ======  ========  ========
Interface        Setup   Hold    Out max   Out min   Setup   Hold    Out max   Out min
\                slow    slow    slow      slow      fast    fast    fast      fast
===============  ======  ======  ========  ========  ======  ======  ========  ========
``up_*``         0.553   0.903   2.870     2.483     0.081   0.432   1.188     1.034
``lo_*``         0.545   1.040   2.458     2.161     0.100   0.465   1.032     0.912
``raw_in``       -0.431  0.983                       -0.224  0.452
``raw_out``                      2.545     1.816                     1.024     0.777
``valve_*``      1.270   0.768   2.573     2.009     0.473   0.345   1.029     0.831
``s_axi_*``      0.745   1.000   2.232     1.836     0.243   0.448   0.934     0.782
===============  ======  ======  ========  ========  ======  ======  ========  ========

==================================  ===================  ===================
Clock insertion at the registers    Slow, late (ns)      Fast, early (ns)
==================================  ===================  ===================
``clk``, 7,177 registers            1.333 to 1.513,      0.535 to 0.649,
                                    mean 1.415           mean 0.578
``clk``, 14 SRAM clock pins         mean 1.408           mean 0.577
``axi_clk``, 146 registers          mean 1.449           mean 0.574
==================================  ===================  ===================

The sign-off's own mean arrival at the port registers is 1.456 ns on
``clk`` and 1.423 ns on ``axi_clk`` at the slow corner, and 0.638 and
0.616 ns at the fast one (``sitges_trp_b``, report of S19). The caveats of
the models in section "Ports" hold for B's models too.

The chip feeds B from its TopMetal2 straps across B's TopMetal1 straps, as
for the base: horizontal straps 15 um wide at 100 um a net, the first VDD
centre at y = 25 um and the first VSS at y = 75 um, which gives 450 VDD and
406 VSS feed points (signoff/feed_points_b_100.toml, written from B's final
DEF and checked against it by ``make b-signoff``). With those feed points
the sign-off's worst static drop is 0.089% at 142.9 MHz and 0.095% at
153.8 MHz, both on VSS (0.086% and 0.092% on VDD).

B has the same eight chains, stitched by location on B's own placement:
chains 0 to 6 on ``clk`` with 1,023 or 1,024 flops, chain 7 on ``axi_clk``
with 146, all 7,309 flops. The scan shift simulation on B's final netlist
shifted a pattern through all eight chains in 1,152 shifts with no macro
enable high or unknown. The tester's patterns for B come from B's own
netlist and chain report, not from the base's.

What was not checked
====================

* Gate-level simulation with back-annotated delays (``make gls`` in S19 on
  both layouts: reset, sweep, workload and scan, at the slow and fast
  corners and on the derated copies, 20 of 20 passed on each) ran the
  functional cases at the 153.8 MHz period only (6.5 ns, and 6.29 ns on the
  derated copies). The 142.9 MHz grade was checked by static timing alone,
  since its longer period only adds setup margin. The workload case runs the
  bench's basic case, which sets ``MIN_WIDTH`` through its register writes,
  and not the 13,200-line workload of the power figures. In S19 the
  comparison's failure test (``make gls-test``) passed 7 of 7 on both
  layouts. One of its items shortens the functional case's period by
  2.0 ns, which must fail on setup checks.
* The reset spread check (``make reset-spread``) runs on both final
  netlists without delays. It spreads each reset's arrival over the flops
  of its domain, a drawn subset just before a clock edge and the rest just
  after it, at the edges around an AXI4-Lite access. In S19 it found no
  access torn, replayed, lost or invented in 400 trials for each reset on
  either layout. It models the reset's arrival only, not data-path skew.
* The SRAM is the kit's black box in LVS, and its inside is not checked.
* Power and, with it, the static IR drop are estimates: the activity comes
  from an RTL simulation of one workload without cell delays, so glitch
  power is left out, and only the typical corner was analysed.
* Figures that rest on the SRAM's typical-only view: none. The kit ships
  slow, typical and fast views of the SRAM, and each corner uses its own.
