======================================================
Revision 1 on spares: trials W1 to W7, sign-off F2, M4
======================================================

Revision 1 adds the minimum width for ejection (``MIN_WIDTH``) as a metal-only
fix of release 1.3. Every run here started from run S11's own build, copied
into a work folder: its final database, its sign-off extractions and its
hand-off views, which ``make views`` wrote again without the build time and
``make release-views-check`` held to the committed release 1.3 list (20 of 20
equal). No run here is a clean checkout; the clean-checkout release run is
S12 (runs/signoff-s12.rst), which repeated F2's figures and view checksums.

Planning on S11 at 6.5 ns
=========================

The stage 9 width flops were timed first, on S11's database with its 6.5 ns
extraction, before any wire was drawn. Their worst paths run into the edge
registers of stage 10, with far more room than the fit class that binds:

=====================  =========================  ======================
Start                  Worst setup at 6.5 ns      End
=====================  =========================  ======================
``s9_wb[4]``           +1.966 ns                  ``s10_left[16]``
``s9_wb[8]``           +3.145 ns                  ``s10_left[16]``
``s9_wb[12]``          +3.907 ns                  ``s10_left[16]``
``s9_wb[15]``          +4.605 ns                  ``s10_left[16]``
``s11_cl[0]``          +2.838 ns                  ``bk_eject``
request decode         +1.276 to +1.519 ns        ``ack_rdata[7:0]``
request decode         +1.830 ns                  configuration clock gate
=====================  =========================  ======================

So the compare taps the stage 9 flops directly and the width bit joins the
class's eject-mask select (the two o21ai that pick each half by class bit 3),
which has 2.8 ns to spare. The decode reuses the netlist's own partial
decodes near the bridge (address bits 9 to 4 and 1, 0) and near the register
file (bits 1, 3, the request strobes), found by random signatures of every
net and then proved with the rest.

Trials
======

Each trial is the patch of that moment, its proof, the metal ECO and the
sign-off's timing alone at 6.5 ns (``--only timing``):

=====  ===============  ==========  ==========  =====================================================
Run    Setup (ns)       Hold (ns)   Endpoints   Change and cause
=====  ===============  ==========  ==========  =====================================================
W1     -1.109           +0.066      8 miss      first map by wire length alone: the decode zigzags
                                                between bridge and register file, 60 to 80 fF on
                                                each x1 gate, 5.9 ns of logic
W2     -1.050           +0.004      6 miss      decode split at the bridge with a repeater; read
                                                select placed south of the register file
W3     -0.242           +0.077      3 miss      field flops beside the register file; the request
                                                (serve) entered two gates early
W4     +0.242           +0.077      0           the request takes the last gate before the buffers
W5     +0.242           +0.077      0           new flops joined to the chains through spare MUX2s
W6     +0.242           +0.077      0           stage 11 through a MUX2 of its own; chain order
W7     +0.242           +0.077      0           field flops moved to register leaves of ``clk``
=====  ===============  ==========  ==========  =====================================================

W1 to W6 had four field flops on ``clknet_leaf_7``, ``_8`` and ``_11``, which
drive clock gates and a tree buffer, not registers: those flops saw the clock
0.5 ns before their neighbours. The sign-off passed them, but the timing
model's earliest insertion fell by 484 ps and the scan shift simulation lost a
bit on the link into a deeper leaf. From W7 the map takes a clock net only
where every load is a flop's clock pin. The worst setup of every trial from
W4 is the released fit path ``s6_vx[1]`` to ``s7_xb[1]``, unchanged.

The plan of W7 under the placement's wire estimate, start and patched layout
alike (``make metal-plan-timing``): the released fit edges lose 30 ps (the
guarded group), the eject decision 0.41 ns of its 2.01, and the new paths
read down to -0.46 ns, which extraction reads at +0.42 ns or better:

=======================  ========  ========  =======
Group at 6.5 ns, slow    S11       W7        Change
=======================  ========  ========  =======
from ``s9_wb``           +1.240    +0.145    -1.095
to ``s10_*`` edges       -0.951    -0.981    -0.030
from ``s11_cl``          +2.011    +1.603    -0.408
to ``ack_rdata``         +0.709    -0.165    -0.874
to stage 10 width flop   \-        -0.457    \-
=======================  ========  ========  =======

The patched netlist of W7, unrouted, was proved equal to the revision 1 RTL
(``make metal-eq``): equivalent, the checker's certificate accepted, with
``scan_en`` held at 0 and registers free. The metal ECO applied 323 edits,
rerouted 218 nets in 0.1 min, with 0 router DRC and 0 antenna violations.

Sign-off F2
===========

``make metal-signoff`` on W7's layout, --record. F1, the same on W6, was
stopped, since W7 changed the layout and the workload case still set
``MIN_WIDTH`` to 24; F2's copy keeps the workload at 0, so that its power is
release 1.3's workload.

::

  SIGNOFF PASS sitges_trp_metal_fix: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: power_mw=41.167 period_ns=7 setup_slack_ns=0.74161 hold_slack_ns=0.076849
  SIGNOFF PASS sitges_trp_metal_fix_154: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: power_mw=44.329 period_ns=6.5 setup_slack_ns=0.24161 hold_slack_ns=0.076849

===========================================  ===============  ===============  ===================
Figure                                       S11              F2               F2 at 6.5 ns
===========================================  ===============  ===============  ===================
Setup, slow, func                            +0.742 ns        +0.742 ns        +0.242 ns
Setup, typical and fast                      +1.886, +2.474   +1.886, +2.474   +1.386, +1.975
Hold, fast, func and scan_shift              +0.077 ns        +0.077 ns        +0.077 ns
Scan shift setup                             +27.023 ns       +27.023 ns       +27.023 ns
Workload power, typical                      41.11 mW         41.17 mW         44.33 mW
IR drop, worst rail                          0.136%           0.137%           0.147%
Port registers' mean arrival, clk (ns)       1.497, 0.646     1.500, 0.647     1.500, 0.647
Coverage, lines and branches                 99.7%, 98.5%     99.7%, 98.5%     same
Mutants caught, all and control              \-               93.3%, 95.0%     same draw
Cells added, removed, resized, moved         \-               0, 0, 0, 0       0, 0, 0, 0
DRC markers, LVS                             0, 10 of 10      0, 10 of 10      0, 10 of 10
===========================================  ===============  ===============  ===================

The match loop by the project's measure (scripts/measure_layout.tcl on F2's
extraction) is +0.454 ns at 6.5 ns and +0.954 ns at 7.0 ns (S11: +0.458 and
+0.958), from ``u_match.list_time[0]`` to ``u_match.m_fields[1]``, single
cycle and without exception; the fix's reroutes moved it by 4 ps. Hold of
the eject decision is +1.293 ns at slow. The port registers' mean arrival
moves by +3.2 ps (slow) and +1.4 ps (fast) against S11, +3.7 and +0.3 ps
against release 1.2.

The bench patch gained a define for the revision that ``PARAM`` must report
after F2 (revision 1 unless the design description names another, for the
revision 2 dry run); at revision 1 the bench is the same, and
``--only lock,design,bench`` of ``sitges_trp_metal_fix_154`` passed 16 of 16
with it.

Slack of the new cones on F2's extraction, at the slow corner:

=============================  ===========  ===========
End                            7.0 ns       6.5 ns
=============================  ===========  ===========
field flops (D)                +1.965       +1.465
stage 10 width flop (compare)  +0.922       +0.422
stage 11 width flop            +5.794       +5.294
``bk_eject`` (decision)        +3.250       +2.750
``ack_rdata[7:0]``             +0.782       +0.282
=============================  ===========  ===========

Own checks of the fixed layout
==============================

* Scan shift simulation (scripts/scan_shift_sim.py with the used-spare list):
  8 chains, 6,993 flops; chain 4 shifts through in 985 clocks (977 and the
  eight field flops), chain 6 in 979 (977 and the two width flops). The
  simulation now gives flop outputs 10 ps, since with zero delays the link
  from a shallow leaf into a deeper one lost a bit in W5.
* Gate-level runs with the 6.5 ns extraction (``make gls-metal-sdf gls-metal
  gls-metal-test``): reset, sweep, the basic case with ``MIN_WIDTH`` at 40
  (pairs that fail the width rule alone among them) and scan, each at slow,
  fast and derated slow and fast, 20 of 20 passed with no timing check
  violated (128,639 to 128,640 checks a run) and every trace equal to zero
  delay; chains traced from the ports, 10 flops more than the base report;
  gls-test 7 of 7.
* Hand-off views (``make metal-views``): every read-back passes; checksums in
  the integration notes, section "Revision 1".
* Masks (``make metal-masks``): Via1, Metal2, Via2, Metal3, Via3,
  Metal4, Via4 and Metal5 change; Metal1, every base layer, TopVia1 to
  TopMetal2 and all 2,713,243 labels are equal.
* Port arcs against release 1.3's Liberty (``make metal-ports``): fails at
  10 ps and is listed in signoff/pending. ``up_*``, ``lo_*``, ``raw_*`` and
  ``valve_*`` move by 3.7 ps at most; ``s_axi_rdata[1]``, ``[3]``, ``[6]``
  and ``[15]`` clock to output by up to +40.7 ps at the tables' far corner,
  ``scan_out[7]`` by +240.6 ps, the ``clk`` minimum pulse width by +77.4 ps.
  The causes are in section "Port timing against release 1.3".
* Spares left and their reach (``make size-metal-fix``): fails and is listed
  in signoff/pending. 1,328 free and 91 used; placed logic cells 53,726 with
  the used spares (53,635 without). 6,956 logic cells lie beyond 150 um of a
  free spare of some kind; the list is build/size_metal_fix/spare_beyond.csv.

=======  ====  ====  ========  ==================
Kind     Free  Used  Worst um  Cells beyond 150 um
=======  ====  ====  ========  ==================
NAND2    246   12    128.8     0
NOR2     119   10    237.9     2,046
INV      247   11    280.1     777
AOI21    125   4     274.4     798
OAI21    117   12    311.5     2,552
MUX2     111   18    344.0     4,515
XOR2     121   8     320.6     2,356
BUF      123   6     236.3     712
flop     119   10    239.2     785
=======  ====  ====  ========  ==================

Of the 6,956 cells, 6,110 are unnamed gates and 466 registers of the
register file; the holes lie around the register file and the fit's stage 9,
where the fix took one or two kinds from each group.

Port timing against release 1.3
===============================

``make metal-ports`` fails at 10 ps, and each figure over the limit is a
real change of the block that the fix's own loads and wires cause. The
causes were traced on the build of run S12, whose views equal F2's. The
timing models of both layouts were written again from their hand-off DEF,
sign-off extraction and constraints and came out equal to the hand-off
copies byte for byte, and both extractions ran with the same rules, so
neither the views nor the parasitics explain the changes.

The metal ECO routed the 218 nets whose pins the edits changed (118 nets, 61
of them spare ties, and 100 new ones, 26.3 mm of wire). ``make
metal-routes`` (scripts/route_changes.py) finds 11 more nets with new wires:
Metal2 and Metal3 jogs of up to 3.8 um, each within 2 um of a new wire of the
fix, where the router cleared the 15 shorts and spacing faults of its first
pass. None of them lies on a port arc that moved. 336 nets whose wires stayed
moved by more than 1 fF, because the fix's wires now run beside them.

=======================  =========  ============================================
Arc, slow                Change     Cause
=======================  =========  ============================================
``scan_out[7]`` clock    +240.6 ps  the write strobe's NOR2 (g074) on
to output                           ``net8436``, which also carries chain 7's
                                    last flop to the port: 753 to 962 um,
                                    112 to 172 fF
``clk`` minimum low      +77.4 ps   two field flops on ``clknet_leaf_35_clk``
pulse width                         (a buf_2): clock slew 65 to 141 ps
``s_axi_rdata[6]``       +40.7 ps   ``eco_read_n_2`` and ``eco_min_width_2``
                                    beside the flop's output, 18.9 to 24.4 fF
``s_axi_rdata[1]``,      +11.6 to   the same, 1.1 to 1.9 fF
``[3]``, ``[15]``        +17.4 ps
``scan_in[4]`` setup,    +11.5,     ``eco_field_reset`` beside the long net
hold                     -10.4 ps   into chain 4, 154.1 to 158.6 fF
``clk``, AXI inputs      +1.1 fF,   coupling to new wires on the port nets
pin load                 +1.45 fF
=======================  =========  ============================================

Chain 7 keeps its order, but its last flop ``u_bridge.req_wstrb[0]`` reaches
``scan_out[7]`` through the inverter ``rebuffer8436``, whose net also feeds
the register file, and the fix's decode taps that net for the write strobe
with a spare 475 um away. Stage by stage at the slow corner, without the
constraints' derate (the models carry none):

===================================  ============  ========  =========
Stage (falling output)               Release 1.3   F2        Change
===================================  ============  ========  =========
``axi_clk`` to the flop's clock      1.5273 ns     1.5330    +5.7 ps
clock to Q                           0.3392        0.3392    +0.0 ps
``rebuffer8436``, 139 to 201 fF      0.3260        0.4343    +108.3 ps
``net8436`` wire                     0.0406        0.0790    +38.4 ps
``_41839_``, slower input            0.3107        0.3812    +70.5 ps
last two inverters, port buffer      0.5525        0.5702    +17.7 ps
Arrival at ``scan_out[7]``           3.0963        3.3369    +240.6 ps
===================================  ============  ========  =========

The model's minimum pulse width of ``clk`` is the worst clock pin's
library width at its clock slew plus the difference of its late fall and
early rise latency. In S11 that is ``u_upper_table.rd_index[5]`` (0.428 ns).
In F2 it is ``spare_g085_flop_0`` (0.506 ns): the W7 rule put it and
``spare_g072_flop_0`` on a leaf driven by a buf_2, whose load rose from 14.4
to 38.9 fF, and the released flops of that leaf need 0.500 ns as well. The
high pulse (the SRAM's 0.40 ns) is unchanged.

Not checked: the net that the router's antenna repair gave a jumper (the
log does not name it), and which fault window moved each of the 11 nets.

Hand-off views of revision 1
============================

``make metal-views`` from F2's layout and its 142.9 MHz extraction (SHA-256)::

  7de951d5c2a288ece4ffb713e2abe730ad52b098cb77a0c4f137c4395eb9353f  sitges_trp.def
  943a6aab023dc34dff9e4b22d26c61618946e15488630f8cf158a3b5e723d336  sitges_trp.gds
  d8f9f0c79c0980eac33e0b272e8e4954d277813a38057cd74c71b5152efc02ab  sitges_trp.lef
  ea3c6e3fde9dd632c35e45c385379215ee3d7064131e3c23d78864537162b7ab  sitges_trp.v
  9592a67d0b2dc612a807f13c82751a01f39379109c125b5c5234e163252765b4  sitges_trp_fast_1p32V_m40C.checks
  b6c33654b52677c6d91a399a83f67ed9b48c4e8dbd3d9a980ebafd7fe147f6e9  sitges_trp_fast_1p32V_m40C.lib
  096675401d4bf7dc430b0a3213e1964e16aa76052b2d9daff591c77eecfdf0b6  sitges_trp_func_143.sdc
  82bd57e1da01bfa2154a4068c56dbd1882882ff4768082f042482c77d8e89850  sitges_trp_func_154.sdc
  63a87bde31b15186b22f07b84604e0edc688cca18940faa0ec66a2319e33ef10  sitges_trp_pg.v
  62dcae213ca6d92c6b0c424d886213bebd07a59f54d1f29e04988f7a143bb1cb  sitges_trp_pins.csv
  80fa7f6c8197e706719bad8e7aea0721793caeefff4b8c89454017de07a097cb  sitges_trp_pins.txt
  fb5fda747ea294e75979ea0794dd6045a542ee83026d92add711845fcde78af1  sitges_trp_scan_shift_143.sdc
  fb5fda747ea294e75979ea0794dd6045a542ee83026d92add711845fcde78af1  sitges_trp_scan_shift_154.sdc
  0e6d96af05a25b3c1d614c50bf61d539067f4d6ac28516d2d533b0e01a30cd62  sitges_trp_slow_1p08V_125C.checks
  7f6f38d40ec023bbb1b2c72966d0d41e1d08de7831f5f51e89ff2f41649c9ca4  sitges_trp_slow_1p08V_125C.lib
  3e087113f68105095166a8ca3ee57fea5c989cbf173d0bfe5ccf9d030cf77d2d  sitges_trp_typ_1p20V_25C.checks
  a6cf89e77bcfee3d8990ad9a907d68129b6d5f65d33d811c9a2f880df691453d  sitges_trp_typ_1p20V_25C.lib
  b0d566d2a97b936c87d9578d724ae810c907f6381c3d98ab299e854402b32594  fast_1p32V_m40C.spef
  d0697aab93fc0a11a36e69f8798cee90c94e4ed3bc438d89523d0bc0c29f561c  slow_1p08V_125C.spef
  58e4631255e535287b4e67e89b26b74b319da88c0992b540e1d3e414eef2f399  typ_1p20V_25C.spef

Revision 2 dry run M4
=====================

``make eco-dry-run`` on F2's layout (--record, 53 min 37 s): the revision
field raised from 1 to 2 by two tie moves (bit 0 back to its tie-low, bit 1
to its tie-high), 4 nets touched, 0 router DRC and 0 antenna violations; the
fix's RTL with ``TRP_METAL_REV=2`` synthesized with the frozen settings for
the equivalence.

::

  SIGNOFF PASS sitges_trp_metal_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sitges_trp_metal_rev2_154: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen against F2's layout: 0 cells added, removed, resized or moved, 2 nets
rerouted; setup +0.742 and +0.242 ns, hold +0.077 ns, as F2. The first try
of M4 stopped in the bench, which checked for revision 1 alone, and its
synthesis read the bench's define in place of the design's (both mended
before this run).

Not run or not met
==================

* F2 started from S11's copied build; the clean checkout's ``make signoff``
  ran later as S12 (runs/signoff-s12.rst).
* The two listed misses above.
* Mutant survivors 7, 32 and 97 of the fix's draw, the release's 8, 33 and 96
  by the same reasons (runs/bench.rst).
