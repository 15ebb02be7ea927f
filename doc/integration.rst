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
specification.

Every figure here is from run S11, the release run of 1.3 (``make signoff``
from a clean checkout of the release commit). S11 signs the one layout off
twice, as configuration ``sitges_trp`` at 142.9 MHz and as ``sitges_trp_154``
at 153.8 MHz, with ``SIGNOFF PASS`` for both. The worst setup slack at the
slow corner is +0.742 ns at 142.9 MHz and +0.242 ns at 153.8 MHz, and the
worst hold slack is +0.077 ns at the fast corner for both. Where a figure
depends on the grade (the margins between the clocks, the reset recovery and
the power and IR figures), both are given. Clock insertion, the reset trees,
the port arcs, scan and the physical figures are the same for both. A few
figures were derived from S11's build after the run, with the project's own
scripts and nothing rebuilt, and each says so where it appears. The chip
should take the port arcs from the models of S11's hand-off views, whose
read-back (``make views``, files ``readback/summary_*`` in the views folder)
times them in a chip-level session beside the routed block with the
sign-off extraction. Runs are listed in the project's run table.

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

The checksums of release 1.3's views are kept in
signoff/release_1.3_views.sha256, and ``make release-views-check`` compares
a build's views folder with them. The metal fix (``make metal-fix``, and
``make signoff`` before it applies the fix) runs that check first, because
the fix patches the released database and must start from it.

S11 wrote its GDS and its extractions with the build time in their headers
(the date fields of the GDS library and of every structure, and the
``*DATE`` line), so a rebuild of the same layout could not repeat those four
checksums. ``make views`` now writes the hand-off GDS again through
KLayout's writer with its timestamps off, which leaves zeros in every date
field, and copies each extraction with ``*DATE ""``. The list holds the
values of S11's layout written this way, each beside the checksum that S11
recorded, and S11's own checksums for the other 16 views. Sign-off still
reads the GDS that the layout flow wrote. The hand-off copy must equal it
layer by layer, which the read-back checks (see Checks of the views below).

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
The read-back summaries of S11 give them at 153.8 MHz. The 142.9 MHz column
comes from the same read-back of S11's views and extraction under the
142.9 MHz constraints (``TRP_GRADE=143``), run after S11, which gives the same
paths with 0.500 ns more setup slack and the same hold slack:

===============  ==========================  ==========  ==========  ===========================================
Check, corner    Path                        142.9 MHz   153.8 MHz   Allows
===============  ==========================  ==========  ==========  ===========================================
hold, fast       ``axi_clk`` to ``clk``      +0.250 ns   +0.250 ns   ``clk`` up to 0.250 ns later than ``axi_clk``
hold, fast       ``clk`` to ``axi_clk``      +0.191 ns   +0.191 ns   ``clk`` up to 0.191 ns earlier than ``axi_clk``
setup, slow      ``axi_clk`` to ``clk``      +0.917 ns   +0.417 ns   ``clk`` up to that much earlier
setup, slow      ``clk`` to ``axi_clk``      +3.640 ns   +3.140 ns   ``clk`` up to that much later
===============  ==========================  ==========  ==========  ===========================================

Hold at the fast corner binds at both grades, so ``clk`` must arrive at its
pin between 0.191 ns before and 0.250 ns after ``axi_clk``, at every corner
and including the chip tree's own variation. The worst hold paths are the
read data of the register file (``u_regs.ack_rdata`` to
``u_bridge.s_axi_rdata``) and the request toggle (``u_bridge.req_toggle`` to
``u_regs.req_copy``). At 153.8 MHz setup from ``axi_clk`` to ``clk`` leaves
0.417 ns (``u_bridge.req_addr`` to ``u_regs.cfg_match_limit``), so an early
``clk`` has little more room there than hold gives. At 142.9 MHz it leaves
0.917 ns.

Each clock pin drives the block's own tree. ``clk`` has its root buffer
far from the pin, so its pin load is large. Below the root, 34 clock gates
(sg13g2_slgcp_1) each feed a subtree of their own register bank. The tree
does not depend on the grade:

=============  ===========  ====================================  ====================================
Clock          Pin load     Insertion to registers, slow          Insertion to registers, fast
=============  ===========  ====================================  ====================================
``clk``        111.0 fF     1.394 to 1.594 ns, mean 1.470 ns      0.618 to 0.688 ns, mean 0.652 ns
``clk`` SRAMs               1.418 to 1.511 ns, mean 1.469 ns      0.620 to 0.682 ns, mean 0.651 ns
``axi_clk``    4.0 fF       1.569 to 1.606 ns, mean 1.594 ns      0.642 to 0.658 ns, mean 0.652 ns
=============  ===========  ====================================  ====================================

Insertion is the late arrival of the rising edge at the register clock pins
from the block's pin, over 6,852 ``clk`` registers, the 14 SRAM clock pins and
145 ``axi_clk`` registers (S11's read-back summaries). The pin load at the
fast corner is 93.1 fF on ``clk`` and 3.9 fF on ``axi_clk``. The gated
registers count with the rest, since each gate's subtree is balanced into the
tree. The port budgets below count from the mean arrival at the port
registers, so the chip's tree should deliver the clocks of the registers that
talk to the block about one insertion delay after the block's clock pins.
With the constraints' clock drivers, the sign-off reads that mean arrival as
1.497 ns on ``clk`` and 1.532 ns on ``axi_clk`` at the slow corner and 0.646
and 0.625 ns at the fast corner. That is within 24 ps of release 1.2's
(``port_arrival.rst`` in S11's clock tree report).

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
of its own (the core's 224 buffers in 5 levels, the bridge's 16 in 4, from
S11's reset report). The worst slack is removal at the fast corner, +0.460 ns
on the bridge's tree at both grades, since removal does not depend on the
period. Recovery at the slow corner leaves at least +4.808 ns at 142.9 MHz
and +4.308 ns at 153.8 MHz (slack checks of the two sign-offs). The timing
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
``up_*``         0.333   0.943   3.591     3.062     0.011   0.434   1.388     1.192
``lo_*``         0.169   0.955   2.725     2.398     -0.045  0.441   1.115     0.986
``raw_in``       -0.455  0.924                       -0.245  0.429
``raw_out``                      2.337     1.846                     0.971     0.797
``valve_*``      1.245   0.571   2.940     2.197     0.447   0.284   1.181     0.922
``s_axi_*``      0.449   1.159   2.330     1.953     0.154   0.469   0.936     0.795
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
constraints after S11, the same models and block give the same arcs and
pin loads, within 1 ps, so the table holds for both grades.

Caveats of the models:

* They were written without the input drivers of the constraints, since a
  model would count a driving cell into every arc. The chip times its own
  drivers.
* Their setup and hold checks include the block's 5% on-chip variation, but
  their delay arcs do not. The chip must apply its derate to the model as to
  any cell; without it, clock-to-output reads about 5% short (max) and 5%
  long (min).
* Their clock-tree figures (``min_clock_tree_path`` and
  ``max_clock_tree_path``) read 1.327 and 1.518 ns for ``clk`` and 1.494 and
  1.529 ns for ``axi_clk`` at the slow corner and zero input slew (rising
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

Antennas pass the sign-off command's check in S11, which reads the
technology LEF's rules. The stricter probe with a form of the kit's antenna
deck, run outside ``make signoff`` on run S5's GDS, was not repeated on
S11's GDS, so S11 has no figure from it. Nets that the chip routes to the
pins are the chip's to protect.

The fill puts decap cells in every gap of four sites or more: 53,224
sg13g2_decap_8 and 7,964 sg13g2_decap_4, 2.031 nF between VDD and VSS at the
typical corner (SPICE AC analysis of the kit's cell netlists at 1.2 V,
``decap.log`` of S11's final layout).

Power
=====

Power at the bench's workload (four objects per camera line, one lower object
matched per cycle) is given at the typical corner, from the activity of an
RTL simulation without cell delays, so glitch power is left out. Each
sign-off runs the workload at its own period. At rest (clocks running, both
resets released, no descriptor or AXI traffic) the block draws the idle
figures below, once by the router's timing session and once by OpenROAD's
report_power, which the sign-off's power check uses:

==================================  ==========  ==========
Figure (typical corner)             142.9 MHz   153.8 MHz
==================================  ==========  ==========
Workload, total                     41.11 mW    44.26 mW
Workload, clock network             6.72 mW     7.24 mW
Workload, SRAMs                     13.57 mW    14.62 mW
Workload, leakage                   0.06 mW     0.06 mW
Idle, router's timing session       6.26 mW     6.74 mW
Idle, OpenROAD's report_power       8.55 mW     9.20 mW
==================================  ==========  ==========

The workload figures come from the power checks of the two sign-offs. The
workload takes the same energy at both grades (3.845 uJ), so its power
follows the clock. The idle run in ``make signoff`` is at 153.8 MHz only.
The 142.9 MHz idle figures come from the same idle run on S11's final layout
and typical extraction with ``POWER_GRADE=143``, made after S11. At rest most
of the power is the clock tree down to the gates and the flops that are never
gated, the raw-line bus among them. The 1,419 spare cells (129 groups of
eleven) only leak (about 0.2 uW).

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
Feed (run S11)                              VDD                VSS
==========================================  =================  =================
Crossings at 100 um pitch, 142.9 MHz        0.101% (1.21 mV)   0.136% (1.64 mV)
Crossings at 100 um pitch, 153.8 MHz        0.109% (1.30 mV)   0.147% (1.76 mV)
Crossings at 200 um pitch, 153.8 MHz        0.110% (1.32 mV)   0.149% (1.79 mV)
==========================================  =================  =================

The drop at 200 um pitch was computed at the faster grade only, which draws
the larger current. It was not derived at 142.9 MHz.

The worst VDD point lies among the raw-line bus repeaters
(``rebuffer8596_kept31812`` at 675.9, 975.0 um), which toggle nearly every
cycle. Most of its drop is in the stacked vias from the Metal1 rail up to
TopMetal1 (about 9 ohm a stack). At 153.8 MHz the stack west of it carries
132 uA (1.19 mV) and the next one east only 61 uA, because the repeaters
crowd that stretch of the rail. The worst VSS point is an input buffer at the
west edge (``input8122`` at 12.9, 963.7 um). It lies west of the first VSS
strap (x = 86.95 um), so its rail is fed from one side only. Doubling the
chip's pitch adds at most 0.03 mV. The figures leave out the TopVia2 arrays
(0.16 ohm each) and the chip's own grid, and they follow where the placer
puts the bus repeaters. The stack currents come from scripts/ir_stacks.py on
the outputs of S11's ir checks, run after S11.

Test
====

==============  ===========  ===========  ============================  ===========================
Chain           Clock        Flops        In                            Out
==============  ===========  ===========  ============================  ===========================
0 to 6          ``clk``      976 or 977   ``scan_in[0]`` to ``[6]``     ``scan_out[0]`` to ``[6]``
7               ``axi_clk``  145          ``scan_in[7]``                ``scan_out[7]``
==============  ===========  ===========  ============================  ===========================

The chains hold all 6,983 flops, mux-D scan flops stitched by location. No
chain mixes clocks. ``scan_en`` high selects the scan inputs; ``scan_mode``
high holds every reset synchronizer's output released, so the flops shift
while ``rst_n`` and ``axi_rst_n`` are in any state. Shift is timed at 25 MHz
at either grade (40 ns on both clocks; worst slack +27.023 ns setup at the
slow corner and +0.077 ns hold at the fast corner). The 34 clock gates
(sg13g2_slgcp_1) pass the clock while ``scan_en`` is high, and ``scan_en``
reaches the flops and gates through a buffer tree of its own. The SRAMs are
not in the chains. Their BIST ports are tied off inside the SRAM wrapper, and
every macro enable is held low while ``scan_en`` is high, so shifting never
writes a macro. The scan shift simulation of S11 shifted a pattern through
all eight chains with no macro enable high or unknown in 1,105 shifts.

In functional operation the chip must tie ``scan_en`` and ``scan_mode`` low.

Checks of the views
===================

``make views`` reads each view back in a fresh session:

* the abstract and each timing model in a chip-level timing session (a
  wrapper that instantiates the block), against the routed block with the
  sign-off extraction at the same corner, over every port arc;
* each mode's constraints at each grade with the hand-off netlist and slow
  extraction, which must give the final layout's worst paths (in S11 the
  read-back's own session found func setup +0.741 ns at 142.9 MHz and
  +0.241 ns at 153.8 MHz with hold +0.243 ns, and scan_shift setup
  +27.023 ns with hold +0.243 ns, all at the slow corner);
* the GDS in KLayout: one top cell, the die outline, every expected layer,
  nothing on TopMetal2;
* the GDS against the one that sign-off read, by an XOR of every layer in
  KLayout, each of which must be empty, and a comparison of every label (33
  layers and 2,713,243 labels on S11's layout);
* each extraction against the sign-off's own, line by line, the date line
  apart.

A test script sees each comparison fail once on a bad view (18 cases in
S11), among them the slow model compared at the fast corner and the
153.8 MHz functional constraints with a 7.0 ns ``clk``. The XOR and the
extraction copies are tested on small layouts and extractions of their own
(``make script-tests``), where a wire moved by 5 nm, a shape moved in a cell
that is placed twice, a missing or extra layer and a moved label each fail.

Revision 1
==========

Revision 1 (release 1.4) is a metal-only fix of this layout that adds a
minimum projected width for ejection. The host sees one new register,
``MIN_WIDTH`` at byte address 0x06C, field [7:0] in whole pixels, reset 0:
a pair is ejected only when its width at the bar is at least 16 times the
field (Q12.4), and a pair that fails only this rule gets outcome 0 and counts
in no booking counter. With the field at 0 the block behaves as revision 0.
``PARAM`` [15:12] reads 1, so host software can tell the revisions apart
and write ``MIN_WIDTH`` only where it exists. Like every configuration
register it is written with the block empty (``LOWER_COUNT`` equal to
``MATCHED`` plus ``UNMATCHED``, and ``TRACK_COUNT`` equal to ``MATCHED``).
The interface description gives the register and the outcome table of both
revisions.

Outline, pins, pin order, macro positions, cells and the supply straps are
those of release 1.3 (the sign-off's frozen check of run F2: 0 cells added,
removed, resized or moved). The masks that change are those of Metal2 to
Metal5 and of Via1 to Via4 (``make metal-masks``, which fails on any other
layer); Metal1 and every base layer are equal, so the wafer starts from the
same base masks and only these eight are redrawn.

``make metal-views`` writes revision 1's hand-off views into
build/metal_fix/views, by the same recipes and read-back as release 1.3's,
from the 142.9 MHz sign-off extraction of run F2. Their checksums are listed
in signoff/revision_1_views.sha256, and ``make metal-views-check`` holds a
rebuild to that list (the release run S12 wrote them again from a clean
checkout with the same checksums). The chip must take revision 1's timing models and extraction. The fix
changed no port logic, but its spares load two nets on port paths and its
new wires run beside others, so against release 1.3's models the arcs move
as follows (largest change over every point of the tables, slow corner,
``make metal-ports``; the cause of each is in the run record of F2, section
"Port timing against release 1.3"):

===============  =======================================  ============  ===================================
Port group       Arcs                                     Change        Cause
===============  =======================================  ============  ===================================
``up_*``         setup, hold, clock to output             -1.9 to +2.3  later ``clk`` at the port registers
``lo_*``         setup, hold, clock to output             -1.9 to +2.5  later ``clk`` at the port registers
``raw_*``        setup, hold, clock to output             -1.9 to +3.7  later ``clk`` at the port registers
``valve_*``      setup, hold, clock to output             -3.0 to +3.5  later ``clk`` at the port registers
``s_axi_*``      clock to output (``s_axi_rdata[1]``,     up to +40.7   new wires beside the output
                 ``[3]``, ``[6]``, ``[15]``)                            flops' nets
``s_axi_*``      pin load (``s_axi_araddr[11]``)          +1.45 fF      new wires beside the port net
``scan_*``       clock to output of ``scan_out[7]``       +240.6        a spare gate on the net that
                                                                        carries chain 7's last flop
``scan_*``       setup and hold of ``scan_in[4]``         +11.5, -10.4  new wires beside the chain input
``clk``          insertion, minimum low pulse width       +5.6, +77.4   field flops on ``clk`` leaves, two
                                                                        of them on a weak one
``clk``          pin load                                 +1.1 fF       new wires beside the port net
===============  =======================================  ============  ===================================

Figures are in ps unless given in fF, and without on-chip variation, which
the chip's own derate adds. The ``s_axi_rdata`` changes are nearly the same
at every point of the tables (``s_axi_rdata[6]`` +40.0 to +40.7 ps rising),
and the AXI4-Lite budget of 6.3 ns outside the block is met at both grades.
``scan_out[7]`` shifts at 25 MHz, far inside its 10 ns shift budget. The
``clk`` low phase must now be at least 0.506 ns at the slow corner, against
3.25 ns at 153.8 MHz. The port registers' mean clock arrival moves by +3.2 ps
at the slow corner and +1.4 ps at the fast one against release 1.3.

Scan changes with the fix: chain 4 grows to 985 flops (the eight field flops
between ``u_regs.cfg_bar_lead[13]`` and ``u_regs.track_owned``) and chain 6
to 979 (the stage 10 and 11 width flops), so the tester's patterns for those
chains must be regenerated. The other six chains are unchanged.

Of the 1,419 spares, 91 are used and 1,328 remain (119 flops, 111 MUX2).
Around the register file and the fit's stage 9 the fix took one or two kinds
from each group, so 6,956 logic cells there now lie more than 150 um from a
free spare of some kind (worst 344 um, MUX2); a revision 2 that touches that
logic will route longer wires or take spares from further away.

Derivative B
============

Derivative B is revision 1's function in the second chip's slot: the same
ports, clocks, modes, registers and behaviour as revision 1 of this block
(``PARAM`` [15:12] reads 1), laid out again in a 1.25:1 outline with its
ports on other edges. It is a block of its own for the chip, with its own
views. Everything in this section is from run BS1 (``make b-layout`` and
the sign-off of both grades in a working copy); its records are in
runs/derivative-b.rst. The release run S14 (``make signoff`` from a clean
checkout) rebuilt B with every sign-off figure and all 20 view checksums
equal to BS1's (runs/signoff-s14.rst). B's views are written by the recipes of this
block's views (``make b-signoff``) into build/b/views, and their checksums
are listed in signoff/derivative_b_views.sha256 (``make b-views-check``).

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
``up_*``         0.264   0.828   2.400     2.103     -0.006  0.376   1.017     0.897
``lo_*``         0.208   0.812   2.316     2.043     -0.027  0.388   0.957     0.847
``raw_in``       -0.368  0.831                       -0.215  0.395
``raw_out``                      2.371     1.679                     0.978     0.737
``valve_*``      1.359   0.408   2.366     1.835     0.503   0.208   0.975     0.785
``s_axi_*``      1.139   0.968   2.223     1.766     0.421   0.400   0.894     0.729
===============  ======  ======  ========  ========  ======  ======  ========  ========

==================================  ===================  ===================
Clock insertion at the registers    Slow, late (ns)      Fast, early (ns)
==================================  ===================  ===================
``clk``, 6,862 registers            1.249 to 1.454,      0.500 to 0.594,
                                    mean 1.346           mean 0.540
``clk``, 14 SRAM clock pins         mean 1.351           mean 0.550
``axi_clk``, 145 registers          mean 1.421           mean 0.533
==================================  ===================  ===================

The sign-off's own mean arrival at the port registers is 1.397 ns on
``clk`` and 1.368 ns on ``axi_clk`` at the slow corner, and 0.600 and
0.566 ns at the fast one (``sitges_trp_b``, report of BS1). The caveats of
the models in section "Ports" hold for B's models too.

The chip feeds B from its TopMetal2 straps across B's TopMetal1 straps, as
for the base: horizontal straps 15 um wide at 100 um a net, the first VDD
centre at y = 25 um and the first VSS at y = 75 um, which gives 450 VDD and
406 VSS feed points (signoff/feed_points_b_100.toml, written from B's final
DEF and checked against it by ``make b-signoff``). With those feed points
the sign-off's static drop is 0.099% at 142.9 MHz.

B has the same eight chains, stitched by location on B's own placement:
chains 0 to 6 on ``clk`` with 978 or 979 flops, chain 7 on ``axi_clk`` with
145, all 6,993 flops. The scan shift simulation on B's final netlist shifted
a pattern through all eight chains in 1,107 shifts with no macro enable
high or unknown. The tester's patterns for B come from B's own netlist and
chain report, not from the base's.

What was not checked
====================

* Gate-level simulation with back-annotated delays (``make gls`` in S11:
  reset, sweep, workload and scan, at the slow and fast corners and on the
  derated copies, 20 of 20 passed) ran the functional cases at the
  153.8 MHz period only (6.5 ns, and 6.29 ns on the derated copies). The
  142.9 MHz grade was checked by static timing alone, since its longer
  period only adds setup margin.
* The SRAM is the kit's black box in LVS, and its inside is not checked.
* Power and, with it, the static IR drop are estimates: the activity comes
  from an RTL simulation of one workload without cell delays, so glitch
  power is left out, and only the typical corner was analysed.
* Figures that rest on the SRAM's typical-only view: none. The kit ships
  slow, typical and fast views of the SRAM, and each corner uses its own.
