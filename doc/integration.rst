==============================
Sitges-TRP integration notes
==============================

``sitges_trp`` is a flat IHP SG13G2 hard block, 2040.48 by 1285.20 um, with
seven RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs inside. It runs at 7.0 ns on
``clk`` and 14.0 ns on ``axi_clk`` and is closed at the slow corner (1.08 V,
125 C) with 5% on-chip variation, and for hold at the fast corner as well.
These notes give what the chip needs to place, power, clock, reset and test
it. Port functions and registers are in the Sitges-TRP interface
description, the function in the Sitges-TRP specification.

The power and IR figures here are from run S10, the release run of 1.2
(``make signoff`` from a clean checkout, recorded in the run record "S10
and M1, M2"). The clock, reset, port and test figures are from run S9, the
release run of 1.1 (run record "S7 to S9: release runs of 1.1"), and were
not derived again for S10. Release 1.2 added spare cells and the metal
revision ties inside the same outline and pins, which moved the clock tree
and the port paths by some picoseconds (worst setup +0.370 ns against
+0.386 ns, fast hold +0.083 ns against +0.032 ns), so the chip should take
the port arcs from the models of S10's hand-off views, whose read-back
(``make views``, files ``readback/summary_*`` in the views folder) times
them in a chip-level session beside the routed block with the sign-off
extraction. Runs are listed in the project's run table.

Views
=====

``make views`` writes the hand-off views into build/layout/views:

=========================================  ==========================================================
File                                       Content
=========================================  ==========================================================
``sitges_trp.gds``                         final layout, top cell ``sitges_trp``
``sitges_trp.lef``                         abstract
``sitges_trp.v``, ``sitges_trp_pg.v``      final netlist, without and with supply connections
``sitges_trp_slow_1p08V_125C.lib``         timing model, slow corner
``sitges_trp_typ_1p20V_25C.lib``           timing model, typical corner
``sitges_trp_fast_1p32V_m40C.lib``         timing model, fast corner
``*.spef``                                 parasitics of the sign-off extraction, one per corner
``sitges_trp_func.sdc``                    constraints of the functional mode, after the clock tree
``sitges_trp_scan_shift.sdc``              constraints of the shift mode
``sitges_trp_pins.txt``, ``.csv``          pin order
``SHA256SUMS``                             checksums of the above
=========================================  ==========================================================

Each view is read back once in the tool that would consume it before the
target passes (see Checks of the views below).

Clocks
======

``clk`` and ``axi_clk`` must come from one root. ``axi_clk`` has half the
frequency, and each of its rising edges must fall on a rising edge of
``clk``. The block times the two as one synchronous system, with no
synchronizer between them, so the chip must balance them at the block's
pins.

The skew that the block tolerates between the two pins follows from the
worst paths between them (func mode, sign-off extraction, no input drivers
as in the models, 50 ps hold and 210 ps setup uncertainty already included):

===============  ==========================  =========  ===========================================
Check, corner    Path                        Slack      Allows
===============  ==========================  =========  ===========================================
hold, fast       ``axi_clk`` to ``clk``      +0.265 ns  ``clk`` up to 0.265 ns later than ``axi_clk``
hold, fast       ``clk`` to ``axi_clk``      +0.172 ns  ``clk`` up to 0.172 ns earlier than ``axi_clk``
setup, slow      ``axi_clk`` to ``clk``      +0.366 ns  ``clk`` up to 0.366 ns earlier
setup, slow      ``clk`` to ``axi_clk``      +3.566 ns  ``clk`` up to 3.566 ns later
===============  ==========================  =========  ===========================================

Hold at the fast corner binds, so ``clk`` must arrive at its pin between
0.172 ns before and 0.265 ns after ``axi_clk``, at every corner and including
the chip tree's own variation. The worst hold paths are the read data of the
register file (``u_regs.ack_rdata`` to ``u_bridge.s_axi_rdata``) and the
request toggle (``u_bridge.req_toggle`` to ``u_regs.req_copy``). Setup from
``axi_clk`` to ``clk`` leaves 0.366 ns, against 1.246 ns in release 1.0, so
an early ``clk`` now has little more room than hold gives.

Each clock pin drives the block's own tree. ``clk`` has its root buffer
far from the pin, so its pin load is large. Below the root, 34 clock gates
(sg13g2_slgcp_1) each feed a subtree of their own register bank:

=============  ===========  ====================================  ====================================
Clock          Pin load     Insertion to registers, slow          Insertion to registers, fast
=============  ===========  ====================================  ====================================
``clk``        130.1 fF     1.533 to 1.718 ns, mean 1.613 ns      0.662 to 0.748 ns, mean 0.706 ns
``clk`` SRAMs               1.567 to 1.629 ns, mean 1.588 ns      0.675 to 0.714 ns, mean 0.693 ns
``axi_clk``    3.8 fF       1.694 to 1.702 ns, mean 1.698 ns      0.718 to 0.724 ns, mean 0.722 ns
=============  ===========  ====================================  ====================================

Insertion is the late arrival of the rising edge at the register clock pins
from the block's pin, over 6,852 ``clk`` registers, the 14 SRAM clock pins and
145 ``axi_clk`` registers. The pin load at the fast corner is 103.3 fF on
``clk`` and 3.8 fF on ``axi_clk``. The gated registers count with the rest,
since each gate's subtree is balanced into the tree. The port budgets below count from the mean
arrival at the port registers, so the chip's tree should deliver the clocks of
the registers that talk to the block about one insertion delay after the
block's clock pins.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite bridge. Both are
low active, asserted asynchronously and released through a two-flop
synchronizer in their own clock domain, so the release may come at any time.
Each must be held low for at least four ``axi_clk`` cycles (eight ``clk``
cycles, 56 ns at the nominal clocks) with both clocks running, because the
synchronizers and the handshake reset between the two domains must be
cleared.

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
of its own (the core's 224 buffers in 5 levels, the bridge's 16 in 4). Their
worst slack is at least +0.465 ns. The timing models give them recovery
arcs only.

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

The written models give these arcs, worst over each interface, in ns, from an
ideal clock edge at the block's clock pin (so the block's insertion is
inside them), with no input driver and the constraints' output loads (10 fF,
20 fF on ``raw_out``):

===============  ======  ======  ========  ========  ======  ======  ========  ========
Interface        Setup   Hold    Out max   Out min   Setup   Hold    Out max   Out min
\                slow    slow    slow      slow      fast    fast    fast      fast
===============  ======  ======  ========  ========  ======  ======  ========  ========
``up_*``         0.355   1.067   3.005     2.619     -0.018  0.489   1.209     1.062
``lo_*``         0.037   1.078   2.782     2.447     -0.096  0.484   1.139     1.008
``raw_in``       -0.617  1.095                       -0.305  0.487
``raw_out``                      2.531     1.993                     1.061     0.866
``valve_*``      1.215   0.674   3.057     2.366     0.415   0.336   1.230     0.984
``s_axi_*``      0.772   1.255   2.414     2.028     0.263   0.537   0.997     0.852
===============  ======  ======  ========  ========  ======  ======  ========  ========

A negative setup means that data may arrive after the clock edge at the
pin. Hold is about 1 ns at the slow corner because the block's clock
insertion (1.6 ns) is longer than the short path from an input pin to its
register. Timed against a chip clock that arrives with the block's insertion,
as the budgets assume, the inputs need no hold beyond the budget's minimum
delay of zero. Each model arc lies within 5% (at least 10 ps) of
the routed block's own timing at its corner, over all 1,315 arcs and 492 port
loads.

Caveats of the models:

* They were written without the input drivers of the constraints, since a
  model would count a driving cell into every arc. The chip times its own
  drivers.
* Their setup and hold checks include the block's 5% on-chip variation, but
  their delay arcs do not. The chip must apply its derate to the model as to
  any cell; without it, clock-to-output reads about 5% short (max) and 5%
  long (min).
* Their clock-tree figures (``min_clock_tree_path`` and
  ``max_clock_tree_path``) read 1.460 and 1.636 ns for ``clk`` and 1.613 and
  1.621 ns for ``axi_clk`` at the slow corner and zero input slew. They do
  not follow the block's early and late insertion in the clock table above,
  which the read-back measured on the routed block; the chip's tree should
  be balanced to that table.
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

Antennas pass the sign-off command's check, which reads the technology LEF's
rules, and a stricter form of the kit's antenna deck found no marker on run
S5's GDS (a probe outside ``make signoff``). Nets that the chip routes to
the pins are the chip's to protect.

The fill puts decap cells in every gap of four sites or more: 55,791
sg13g2_decap_8 and 8,293 sg13g2_decap_4, 2.128 nF between VDD and VSS at the
typical corner (SPICE AC analysis of the kit's cell netlists at 1.2 V).

Power
=====

Power at the bench's workload (four objects per camera line, one lower object
matched per cycle) is 40.96 mW at the typical corner, from the activity of
an RTL simulation without cell delays, so glitch power is left out. The
clock network takes 6.70 mW, the SRAMs 13.57 mW and leakage 0.06 mW. At rest
(clocks running, both resets released, no descriptor or AXI traffic) the
block draws 6.30 mW by the router's timing session and 8.58 mW by OpenROAD's
report_power, which the sign-off's power check uses; most of it is the clock
tree down to the gates and the flops that are never gated, the raw-line bus
among them. The 1,430 spare cells only leak (about 0.2 uW).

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
signoff/feed_points_100.toml (and _200.toml for twice the pitch), which the
sign-off reads as its power sources.

The specification gives the block 1.5% of the 3% rail budget, and the
chip keeps the rest for its own grid down to the crossings.

=============================  =================  =================
Feed (run S10)                 VDD                VSS
=============================  =================  =================
Crossings at 100 um pitch      0.137% (1.64 mV)           0.130% (1.56 mV)
Crossings at 200 um pitch      0.138% (1.65 mV)           0.130% (1.56 mV)
=============================  =================  =================

Most of the drop lies in the stacked vias from the Metal1 rails up to
TopMetal1 (about 9 ohm a stack) under the raw-line bus repeaters, which
toggle nearly every cycle, so doubling the chip's pitch adds little. The
figures leave out the TopVia2 arrays (0.16 ohm each) and the chip's own
grid. They depend on how the placer spreads those repeaters over the rails:
in run S7 a string of them on one VDD rail read 0.169% with the whole
straps held at the supply.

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
(40 ns on both clocks; worst slack +26.814 ns setup at the slow corner and
+0.071 ns hold at the fast corner). The 34 clock gates (sg13g2_slgcp_1)
pass the clock while ``scan_en`` is high, and ``scan_en`` reaches the flops
and gates through a buffer tree of its own. The SRAMs are not in the chains.
Their BIST ports are tied off inside the SRAM wrapper, and every macro enable
is held low while ``scan_en`` is high, so shifting never writes a macro. The scan shift
simulation shifted a pattern through all eight chains with no macro enable
high or unknown in 1,105 shifts.

In functional operation the chip must tie ``scan_en`` and ``scan_mode`` low.

Checks of the views
===================

``make views`` reads each view back in a fresh session:

* the abstract and each timing model in a chip-level timing session (a
  wrapper that instantiates the block), against the routed block with the
  sign-off extraction at the same corner, over every port arc;
* each mode's constraints with the hand-off netlist and slow extraction,
  which must give the final layout's worst paths;
* the GDS in KLayout: one top cell, the die outline, every expected layer,
  nothing on TopMetal2.

A test script sees each comparison fail once on a bad view, among them the
slow model compared at the fast corner.

What was not checked
====================

* Timing is static only. No gate-level simulation with back-annotated delays
  was run.
* The SRAM is the kit's black box in LVS, and its inside is not checked.
* Power and, with it, the static IR drop are estimates: the activity comes
  from an RTL simulation of one workload without cell delays, so glitch
  power is left out, and only the typical corner was analysed.
* Figures that rest on the SRAM's typical-only view: none. The kit ships
  slow, typical and fast views of the SRAM, and each corner uses its own.
