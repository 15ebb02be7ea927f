============================================
T0, L18 to L22, T1, S11 and M3: release 1.3
============================================

Release 1.3 adds the 153.8 MHz speed grade (``clk`` 6.5 ns, ``axi_clk``
13.0 ns) on the outline, pins and macros of release 1.2. One layout is
closed at 6.5 ns and signed off twice, under ``sitges_trp`` (142.9 MHz) and
``sitges_trp_154`` (153.8 MHz). Unless a figure says otherwise, setup and
the match loop below are at 6.5 ns, the grade that binds.

Release 1.2 at 6.5 ns (T0)
==========================

T0 is release 1.2's layout (run S10, rebuilt from a clean checkout of
0efebd5, whose layout inputs are those of 3370000) timed by ``signoff run
signoff/sitges_trp_154.toml --only timing`` with the sign-off's own
extraction. Only slack failed::

    fail setup/func/slow_1p08V_125C: -0.12961 ns (at least 0),
      u_regs.cfg_grav_k[6]$_DFFE_PP0P_/Q to u_fit.s3_g[18]$_DFF_P_/D;
      81 of 14370 endpoints miss, by 3.757 ns in all

Hold (+0.083 ns at the fast corner), the clocks, electrical and the port
budgets passed. scripts/slack_classes.tcl, on the same extraction with one
corner loaded, puts each endpoint in the class of its worst path:

============================  =========  =========  ========
Class (slow corner, setup)    WNS (ns)   TNS (ns)   Failing
============================  =========  =========  ========
Match loop (u_match to it)    -0.017     -0.017     1
Fit pipeline                  -0.130     -1.560     26
Window and cost units         -0.108     -1.847     48
SRAM read (from a macro)      +0.224     0          0
SRAM write (into a macro)     +0.055     0          0
Port paths                    +0.569     0          0
``clk`` to ``axi_clk``        +0.235     0          0
Other                         -0.073     -0.333     6
============================  =========  =========  ========

At the fast corner nothing failed: setup +1.905 ns (ports) and hold +0.083
ns (ports). The match loop itself, from the winner list and match registers
to them (scripts/measure_layout.tcl), read -0.071 ns from
``u_match.list_time[41]`` to ``u_match.m_fields[27]``; its endpoint's worst
path comes from the window, so the class table counts it under the window.
The 20 worst endpoints, each with its path's cell stages (launch flop
included), repair buffers and inverters on it, largest load, the sum of its
wire delays, and the clock arrival at launch and capture:

===  ======  ======  ======  ======  =======  =======  ===============  =====================================================================
#    Class   Slack   Stages  Repair  Load pF  Wire ns  Launch/capture   Path
===  ======  ======  ======  ======  =======  =======  ===============  =====================================================================
1    fit     -0.130  30      4       0.052    0.031    1.617/1.436      ``u_regs.cfg_grav_k[6]`` to ``u_fit.s3_g[18]``
2    fit     -0.125  30      4       0.052    0.031    1.617/1.436      ``u_regs.cfg_grav_k[6]`` to ``u_fit.s3_g[20]``
3    fit     -0.109  30      2       0.036    0.025    1.646/1.363      ``u_regs.cfg_valve_scale[3]`` to ``u_fit.s11_first[13]``
4    window  -0.108  27      0       0.086    0.087    1.564/1.435      ``u_match.m_index[2]`` to ``u_window.head_data[212]``
5    fit     -0.104  34      4       0.192    0.110    1.619/1.407      ``u_fit.s2_dt[7]`` to ``u_fit.s3_remainder[11]``
6    fit     -0.103  35      4       0.192    0.111    1.619/1.406      ``u_fit.s2_dt[7]`` to ``u_fit.s3_remainder[10]``
7    fit     -0.102  31      3       0.192    0.110    1.619/1.407      ``u_fit.s2_dt[7]`` to ``u_fit.s3_remainder[8]``
8    fit     -0.094  29      4       0.052    0.031    1.617/1.389      ``u_regs.cfg_grav_k[6]`` to ``u_fit.s3_g[17]``
9    window  -0.094  26      5       0.113    0.085    1.599/1.409      ``u_window.head_data[54]`` to ``u_window.ent_data[62]``
10   window  -0.088  27      3       0.115    0.076    1.564/1.426      ``u_match.m_index[2]`` to ``u_window.head_data[62]``
11   window  -0.088  22      3       0.141    0.064    1.623/1.462      ``u_regs.cfg_w_area[1]`` to ``u_window.g_cost[4].u_cost.s3_area_part[9]``
12   window  -0.086  26      5       0.113    0.087    1.599/1.409      ``u_window.head_data[54]`` to ``u_window.ent_data[66]``
13   fit     -0.079  34      4       0.192    0.109    1.619/1.407      ``u_fit.s2_dt[7]`` to ``u_fit.s3_remainder[5]``
14   window  -0.079  26      5       0.113    0.088    1.599/1.410      ``u_window.head_data[54]`` to ``u_window.ent_data[64]``
15   window  -0.078  27      0       0.086    0.085    1.564/1.432      ``u_match.m_index[2]`` to ``u_window.head_data[203]``
16   window  -0.076  27      0       0.086    0.087    1.564/1.435      ``u_match.m_index[2]`` to ``u_window.head_data[206]``
17   fit     -0.076  31      2       0.036    0.026    1.646/1.407      ``u_regs.cfg_valve_scale[3]`` to ``u_fit.s11_first[17]``
18   window  -0.075  26      0       0.109    0.082    1.564/1.444      ``u_match.m_index[2]`` to ``u_window.head_limit[13]``
19   fit     -0.074  30      4       0.052    0.030    1.617/1.389      ``u_regs.cfg_grav_k[6]`` to ``u_fit.s3_g[16]``
20   other   -0.073  31      3       0.101    0.053    1.590/1.423      ``u_window.sc_lower[46]`` to ``u_match.m_fields[27]``
===  ======  ======  ======  ======  =======  =======  ===============  =====================================================================

The worst path is typical of the fit class. It starts at a configuration
register, a ``sg13g2_sdfrbpq_1`` scan flop driving seven loads (0.342 ns
slew, 0.565 ns from clock to Q), and runs through 27 cells of the gravity
multiply and its carry chain, two of them repair inverters and a buffer
inserted for 7.0 ns. Its launch clock arrives at 1.617 ns and its capture
clock at 1.436 ns, so 0.18 ns of the period goes to skew against it::

    1.617  u_regs.cfg_grav_k[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    2.182  .../Q        fanout 7, 0.052 pF, slew 0.342
    3.949  rebuffer26271/Y (sg13g2_inv_1)  fanout 8, slew 0.249
    4.281  rebuffer26272/X (sg13g2_buf_1)  fanout 6
    7.548  u_fit.s3_g[18]$_DFF_P_/D
    7.936  capture clock (1.436 ns of insertion), -0.210 uncertainty,
           +0.027 reconvergence, -0.335 setup: required 7.418

On every one of the 20 the launch clock arrives 0.12 to 0.28 ns after the
capture clock, which costs more than all their wires (0.03 to 0.11 ns):
the tree of release 1.2 was built with no skew on purpose, and these
registers sit on its late and early branches. The window paths start at the match result (``u_match.m_index``) and the
head of the window, and end at the window's shift registers, which is the
claim loop's other side. Every class that failed is register to register
inside ``clk``, so each could close by sizing, buffering and placement
against a 6.5 ns clock, before any skew or RTL change.

Closure
=======

Each attempt ran the layout from the changed stage and was judged at the
ECO stage (its own extraction agrees with sign-off within a few
picoseconds at slow setup) and then by ``--only timing`` of
``sitges_trp_154``.

L18: the release 1.2 netlist (mapped for 7.0 ns) laid out with the flow's
constraints at 6.5 ns. Placement and clock tree repair now aim at 6.5 ns,
and every class closed: setup +0.267 ns and hold +0.078 ns at sign-off. The
electrical check failed on one net::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_balance18250/X 19 (at most 8)

The tree builder had hung all 19 leaf buffers of ``axi_clk`` straight on
the port's net (one level, where release 1.2 had three), and the balance
cells put in front of them inherited the fanout. The ECO stage left 56,027
cells (1,427 of them spares and protected ties).

L19: the netlist mapped again for 6.5 ns (synthesis with the faster
grade's constraints). At the ECO stage's start setup read -0.048 ns against
+0.261 ns for L18, with 56,428 cells against 57,385, and its trials left
-0.392 ns after rerouting. It was stopped. Synthesis keeps the netlist
mapped for 7.0 ns (``SYNTH_GRADE`` 143), which is also release 1.2's.

L20: a split of any clock port net with more than eight loads, by position,
into groups of up to eight behind a buffer of the leaves' own cell
(flow/cts_repair.tcl, before the tree balance), and the ECO stage's setup
floor lowered from 0.35 to 0.10 ns to take back more repair cells. The
split gave ``axi_clk`` three buffers of up to seven leaves. The ECO stage's
trials then removed 1,220 repair and 567 hold buffers, judged at +0.239
ns, but routing showed -0.486 ns, and two mend rounds reached only -0.273
ns, so the stage stopped. The trial view keeps only the driver side of a
changed net's wire and is optimistic when many nets change together.

L21: the split of L20 with the floor back at 0.35 ns. Setup +0.240 ns,
hold +0.077 ns at sign-off (``--only timing``: parasitics, electrical,
corners, slack, constrained, exceptions, clocks and sdc passed). The
port registers' mean arrival stayed within 1.4 ps of release 1.2's for
``clk`` and moved 21 to 24 ps earlier for ``axi_clk``, whose tree gained a
level and lost some balance cells. scripts/flow_cells.py: 44,962
synthesized + 11,456 added - 2,812 removed = 53,606 placed logic cells,
1,419 spares (129 groups), cell area 897,373 um2 without the spares and
916,098 um2 with them.

At the clock tree step of L21 the placement estimate read setup -0.88 ns
(TNS -16.7 ns), where the routed layout's extraction read +0.240 ns. The
repairs before routing therefore work against misses that the extraction
does not show, and the ECO stage takes back about 1,300 of their cells.

By class after closure (L21, sign-off extraction of the final layout):

============================  ==========  ==========  ==========  ==========
Class                         Setup slow  Hold slow   Setup fast  Hold fast
============================  ==========  ==========  ==========  ==========
Match loop (u_match to it)    +4.763      +0.440      +5.756      +0.130
Fit pipeline                  +0.240      +0.342      +3.799      +0.103
Window and cost units         +0.277      +0.326      +3.925      +0.106
SRAM read                     +0.264      +4.871      +4.053      +1.750
SRAM write                    +0.445      +0.301      +4.055      +0.104
Port paths                    +0.323      +0.256      +1.974      +0.077
``clk`` to ``axi_clk``        +0.493      +0.498      +4.183      +0.210
Other                         +0.338      +0.234      +3.867      +0.102
============================  ==========  ==========  ==========  ==========

No endpoint fails. The match loop by the project's own measure reads
+0.459 ns (``u_match.list_time[0]`` to ``u_match.m_fields[1]``), and the
winner list to itself +0.729 ns. The worst path is now the fit pipeline's
``u_fit.s6_vx[1]`` to ``u_fit.s7_xb[3]``, and the next are the calendar
SRAM's read data at +0.264 ns.

L22 is L21 with the ECO stage's timing by mode (section "ECO stage against
sign-off" below): setup +0.242 ns and hold +0.077 ns at sign-off, 53,635
placed logic cells, cell area 916,321 um2 with the spares. It is the layout
that S11 rebuilt from its clean checkout, with the same ECO summary (55,061
cells after the stage).

T1 was ``make signoff`` on L21 in the working folder. ``sitges_trp`` passed
every check but record, which compared against S10's figures (setup at
7.0 ns +0.740 ns against +0.370 ns), because T1 ran without ``--record``.
``sitges_trp_154`` failed its power check::

    fail period/clk: the workload test=workload runs clk at 7 ns, and the
      mode func signs it off at 6.5 ns; pass the bench that period in power.workload

The 153.8 MHz configurations now run the workload with ``+period_ns=6.5``,
and ``--only power,ir`` on L22 passed at 44.26 mW. T1's 154 run was then
stopped, and its own checks all passed, the new ones included (release
floorplan, port arrival, the measure at both grades, the derated gate-level
runs and the constraint views of both grades with their read-back).

Release run S11
===============

S11 is ``make signoff`` from a clean checkout of 6fd5102 with an empty home
folder, ``CORES=8`` and ``SIGNOFF_ARGS=--record``: 76 min 5 s, exit 0::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sitges_trp_154: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record is not applicable because each run wrote its own rows of
runs/signoff.csv. Every project check passed.

========================================  ==========================  ==========================  ==========================
Figure                                    S10 (1.2)                   S11 at 7.0 ns               S11 at 6.5 ns
========================================  ==========================  ==========================  ==========================
Setup, slow, func                         +0.370 ns                   +0.742 ns                   +0.242 ns
Setup, typical and fast, func             +1.773 and +2.405 ns        +1.886 and +2.474 ns        +1.386 and +1.974 ns
Hold, fast (func and scan_shift)          +0.083 ns                   +0.077 ns                   +0.077 ns
Hold, slow                                +0.258 ns                   +0.243 ns                   +0.243 ns
Scan shift setup, slow                    +26.845 ns                  +27.023 ns                  +27.023 ns
Match loop (own script)                   +0.429 ns                   +0.958 ns                   +0.458 ns
Winner list to itself                     \-                          +1.227 ns                   +0.727 ns
Workload power, typical                   40.96 mW                    41.11 mW                    44.26 mW
Clock network and SRAMs                   6.70 and 13.57 mW           6.72 and 13.57 mW           7.24 and 14.62 mW
Idle power (router's, OpenROAD's)         6.30 and 8.58 mW            6.26 and 8.55 mW            6.74 and 9.20 mW
IR drop at 100 um, VDD and VSS            0.137% and 0.130%           0.101% and 0.136%           0.109% and 0.147%
IR drop at 200 um, VDD and VSS            0.138% and 0.130%           \-                          0.110% and 0.149%
Placed logic cells, spares apart          52,115                      53,635                      same layout
Cell area, spares in                      902,194 um2                 916,321 um2                 same layout
Spares                                    1,430 (2.74%), 131.9 um     1,419 (2.65%), 134.9 um     same layout
Clock skew and latency                    0.165 and 1.553 ns          0.191 and 1.532 ns          same
Port skew                                 0.076 ns                    0.077 ns                    same
Utilization                               61.8%                       62.3%                       same
Wire length                               3.13 m                      3.21 m                      same
Coverage, lines and branches              99.7% and 98.5%             99.7% and 98.5%             same
========================================  ==========================  ==========================  ==========================

The idle figure at 6.5 ns is ``make power-idle`` in ``make signoff``; the
one at 7.0 ns is the same run with ``POWER_GRADE=143`` on S11's build after
the run. The IR drop's worst VSS pin is now an input buffer on the
west edge (``input8122``, 12.9, 963.7 um), west of the first VSS strap, and
the worst VDD pin is still a raw-line bus repeater
(``rebuffer8596_kept31812``). The spares are 129 groups, one fewer than
S10's, because one group's site was taken at 6.5 ns; the worst reach is the
NOR2's 134.9 um (scripts/spare_reach.py), under the 150 um limit.

The port registers' mean clock arrival (scripts/port_arrival.py, in the
clock tree report)::

    Clock    Corner           This (ns)   1.2 (ns)    Shift (ps)
    clk      slow_1p08V_125C       1.497       1.497        +0.4
    clk      typ_1p20V_25C         0.956       0.957        -1.1
    clk      fast_1p32V_m40C       0.646       0.647        -1.0
    axi_clk  slow_1p08V_125C       1.532       1.553       -21.1
    axi_clk  typ_1p20V_25C         0.949       0.971       -21.8
    axi_clk  fast_1p32V_m40C       0.625       0.649       -23.5
    port arrival: PASS, slow and fast within 50 ps of release 1.2

The ``axi_clk`` registers moved 21 to 24 ps earlier because the root split
gave their tree a level, and the tree balance then needed fewer delay cells.
The release floorplan check passed::

    release floorplan: PASS, equal to release 1.2 (494 pins, 492 in order, 7 macros, die [0, 0, 2040480, 1285200])

The ECO stage's endpoint report against S11's ``sitges_trp_154`` timing
tables (scripts/eco_correlation.py, run by hand on S11's build): slow setup
-0.5 to +0.3 ps, slow hold -0.5 to 0.0 ps, fast setup -0.9 to -0.8 ps, fast
hold -1.7 to 0.0 ps, and from input ports -2.6 to -0.1 ps, all within the 10
ps bar. Against the 142.9 MHz tables setup reads 0.5 ns lower, as it must,
since the stage times at 6.5 ns.

Checksums of the hand-off views that S11 wrote (build/layout/views)::

    c4fbd32d216073c8ce63fd7a78a997acf297b680c7c7781fa6e71de249097b14  sitges_trp.def
    0193a13cce98d0cc3c64c237d8c6b591dc81847479d1a8081a7184afabc748cb  sitges_trp.gds
    d8f9f0c79c0980eac33e0b272e8e4954d277813a38057cd74c71b5152efc02ab  sitges_trp.lef
    8438482afe6913a7bab386435dd12b6245c7f42897806149059e6f4259c94ce3  sitges_trp.v
    eb901ca896e31180de068e5c52d775150955db5e90bd0aec61d731bae7ebb10f  sitges_trp_pg.v
    10d3e9e448602124fa377c1c23352187e229b1d0903e25dcbcbc0ec3594e32f0  sitges_trp_slow_1p08V_125C.lib
    52cbc232343c0d4b01f376d6db6417dc32bc5d71988c1ddee882dc4da589d712  sitges_trp_typ_1p20V_25C.lib
    ed45dacac78278e9681d8fb647330bdadd23959e6ce18934714370e378f05d1d  sitges_trp_fast_1p32V_m40C.lib
    68c2fd78b1a2a60c2e7cea38d5e7318de7a26b50eda9a0ad0faf4504307c47b8  sitges_trp_func_143.sdc
    b9825f6153ef5e35663ac71d61eeafd1a8d8179d515ce8808f697a6c26abe73b  sitges_trp_func_154.sdc
    918f58ac63926ed89c373ff85f5729988c342dab2323def4af354a596f2b1a9a  sitges_trp_scan_shift_143.sdc
    918f58ac63926ed89c373ff85f5729988c342dab2323def4af354a596f2b1a9a  sitges_trp_scan_shift_154.sdc
    62dcae213ca6d92c6b0c424d886213bebd07a59f54d1f29e04988f7a143bb1cb  sitges_trp_pins.csv
    80fa7f6c8197e706719bad8e7aea0721793caeefff4b8c89454017de07a097cb  sitges_trp_pins.txt
    b07050097b7a83d21dee2fd5c8a22fd8365a1ad8347ee123435f9e066cd6583e  slow_1p08V_125C.spef
    6b2146a0ae651e1edc28f7272221d0563129c3d7ddc98f78a3cb5f8fef3876dd  typ_1p20V_25C.spef
    20b8b63591c3ed9ebb0ab0b9ceb605d84612a3af33477c79cf21a6976497a600  fast_1p32V_m40C.spef

The two scan-shift constraint views are the same file, since shift runs at
40 ns at either grade. The GDS header and the SPEF ``*DATE`` lines hold the
build time, so those files differ from a rebuild's; the others were written
from content alone.

Metal-only dry run M3
=====================

M3 is ``make eco-dry-run`` in S11's clone after S11, on S11's release
database, with ``SIGNOFF_ARGS=--record``: 58 min 58 s, exit 0. The design
file sets ``TRP_METAL_REV=1``, the RTL is synthesized again with the frozen
settings (mapped for the 142.9 MHz grade, as the release), and the patch
is the same as M2's::

    eco patch: changed endpoints 1
    eco patch: tie swaps 1
    eco patch: spares used 3
    eco patch: gates rebuilt 3
    METAL ECO: edits applied 10
    METAL ECO: nets touched 17
    METAL ECO: antenna violations 0
    METAL ECO: router DRC violations 0

and its sign-off under both grades::

    SIGNOFF PASS sitges_trp_metal_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sitges_trp_metal_fix_154: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes to the base layers, pins, pin order,
outline and TopVia1 to TopMetal2, with cells_added, cells_removed,
cells_resized and cells_moved all 0 and 14 nets rerouted, at both grades.
Setup +0.742 ns at 7.0 ns and +0.242 ns at 6.5 ns, hold +0.077 ns, power
41.11 and 44.26 mW, as the release. The dry run is not a release; the
released database is revision 0.

Gate-level simulation at 6.5 ns
===============================

``make gls`` in S11: the four cases (resets alone and together, reset
sweep, workload slice, scan shift of the eight chains) on the final netlist,
each with no delay and with the SDF of the sign-off extraction at four views,
compared cycle by cycle. The ``_ocv`` views are derated copies written by
scripts/sdf_derate.py from the factors that the SDF session read from the
constraints: max delays x1.05, min delays x0.95, every hold and removal
limit +0.05 ns (the hold uncertainty), run at the period less the setup
uncertainty (6.29 ns for ``clk``, 12.58 ns for ``axi_clk``, 39.79 ns in
shift).

=========  ===========  ===========  ========  ========  ==========  ===========
Case       Views        Period (ns)  Checks    Violated  Port wires  Trace lines
=========  ===========  ===========  ========  ========  ==========  ===========
reset      4            6.5, 6.29    128,639   0         174         378
sweep      4            6.5, 6.29    128,639   0         174         834
workload   4            6.5, 6.29    128,639   0         174         2,376
scan       4            40, 39.79    128,639   0         174         3,319
=========  ===========  ===========  ========  ========  ==========  ===========

Every timed trace equals its zero-delay trace; 20 of 20 runs passed, 1.7 to
14.8 s each. ``make gls-test`` passed 7 of 7: the comparison fails on a
clock gate 1.5 ns slower (traces differ, 3,548 checks violated), on an SRAM
1.5 ns slower (its late read now shows as X in the traces at 6.5 ns), on
hold limits 0.3 ns wider, on 2.0 ns of setup uncertainty, on an SDF line
the derating cannot read, and the shift check on a chain one flop longer.

Not simulated: a simulation gives both clock paths of a check the same
derate, so the sign-off's difference between launch and capture under OCV
is left out. The SDF session measures it by timing once more with one
factor on both clock paths: 35 ps of setup at slow (+0.240 against +0.275
ns) and 37 ps of hold at fast (+0.077 against +0.114 ns). Six AXI output
wires (``s_axi_arready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_bresp[1:0]``, 0.3 ps each) stay unannotated. The
gate-level runs are at the 153.8 MHz period only; the 142.9 MHz grade has
0.5 ns more of every period.

IR drop from S9 to S10
======================

Release 1.2 left open why the drop at the chip's TopMetal2 crossings (100
um pitch) rose from 0.070% of VDD on S9's layout to 0.137% on S10's. S9's
layout was rebuilt from 00ac6a3 (once, 8 threads), S10's is the rebuild
of T0, and both ran ``signoff run ... --only power,ir`` with the same feed
points. VDD read 0.0695% (0.834 mV) on S9 and 0.1366% (1.639 mV) on S10,
VSS 0.0667% and 0.1298%. scripts/ir_stacks.py reads each run's currents,
voltages and instance powers and gives the via stacks and rail loads
behind the worst pin, taking a stack as about 9 ohm (four 10-cut vias at 20
ohm a cut and a 4-cut TopVia1).

===============================================  =======================================  ======================================================
Figure                                           S9                                       S10
===============================================  =======================================  ======================================================
Worst VDD pin                                    ``output8278``, east edge, 0.834 mV      ``rebuffer8628_kept28091`` (639.4, 975.5), 1.639 mV
Largest VDD via stack                            81.9 uA at (596.9, 861.84)               142.4 uA at (656.7, 861.84)
Raw-line repeaters on rails 861.84 and 975.24    27 and 29                                40 and 41
The same on rails 869.40 and 967.68 (the lane)   11 and 8                                 2 and 0
Workload power                                   40.70 mW                                 40.96 mW
===============================================  =======================================  ======================================================

At S10's worst pin, 1.276 mV of the 1.639 mV is the via stack at x 656.95
(141.8 uA through about 9 ohm); the Metal1 rail adds 0.34 mV and the
TopMetal1 strap 0.02 mV, so the feed pitch hardly matters. Power, spares and
ties are not the cause: the raw-line repeaters draw about the same (1,060 uW
on S9 and 1,007 uW on S10 over the band), and no spare or tie stands on the
hot rails. Both placements put the repeaters on the two rails at the edges
of the bus lane. On S9 the timing repair after the clock tree then moved 23
of them into the lane's edge rows, off the rails it saw sag most ("Moved 36
cells off the supply rails that sag most"); on S10 the same step took
another course and moved none of them. The spares change the design from
global placement on, which is how they can change that course, but no run
has isolated it. The figure follows where these repeaters land and stays
far within the block's 1.5% share. Not traced: the solver's stepwise drops
along Metal1 rails at their ends, which put S10's worst VSS pin at the west
edge.

ECO stage against sign-off
==========================

On L21 the four tables of scripts/eco_correlation.py (20 worst setup and
hold endpoints at each corner, ECO stage minus sign-off) already agreed
within 3 ps, fast setup at -2.9 ps, because none of the ``valve_ready``
port paths of release 1.2's finding was among the 20 worst. The script now
adds tables for endpoints whose sign-off worst path starts at an input
port, and there the old stage failed: slow setup from input ports read
-20.5 to -20.1 ps.

Two faults made it. The stage read the constraints on the unextracted
database, so the port budget's reference register was chosen on a clock
about a third too fast (slow mean 0.98 ns against 1.50 ns extracted), and
it read them in one session for both corners, so one register served both,
while sign-off times each corner alone. It had chosen
``u_regs.counters[9][0]``, whose arrival is 20 ps later at slow and 2.3 ps
later at fast than the sign-off's references. flow/eco.tcl now makes each
corner the one scene of a mode of its own, reads the constraints after the
first extraction, and gives the modes read before the current one ideal
clocks while it reads, so that only the mode's own corner ranks the
registers. It logs each choice::

    ECO: port reference slow clk u_raw_pipe.stage1[66]$_DFF_P_/CLK
    ECO: port reference fast clk u_fit.s4_dt[3]$_DFF_P_/CLK

=================================  ================  ==============
Table (ps)                         Old stage, L21    New stage, L22
=================================  ================  ==============
slow setup                         -0.5 to +0.1      -0.5 to +0.3
slow hold                          -0.4 to +1.5      -0.5 to 0.0
fast setup                         -2.9 to -2.7      -0.9 to -0.8
fast hold                          -1.1 to +0.6      -1.7 to 0.0
slow setup from input ports        -20.5 to -20.1    -0.5 to -0.1
slow hold from input ports         -1.0 to +1.5      -2.6 to -0.1
fast setup from input ports        -2.9 to -2.7      -0.9 to -0.8
fast hold from input ports         -1.1 to +0.6      -1.7 to 0.0
=================================  ================  ==============

Each column compares the stage's endpoint report with a sign-off slack run
on that stage's own output. The new stage's choices changed the mend a
little (165 cells changed instead of 140), so L22 has 29 more cells than
L21. Not fixed: output-port endpoints read 50 to 150 ps pessimistic in the
stage, at both corners, because its timer takes the reference register's
early arrival where sign-off takes the late one. These paths have 0.9 ns
or more of slack at 6.5 ns. A few internal endpoints at high slack differ
by up to 100 ps and were not traced.

Later notes
===========

The class table above sorts each endpoint by its worst path's start, so the
match loop row (+4.763 ns) left out loop endpoints whose worst path starts in
the window. scripts/slack_classes.tcl now takes the loop as the
specification defines it, every path that starts and ends in the claim loop,
and on S11's database at 6.5 ns reads +0.458 ns, equal to the loop figure;
the other rows are unchanged. S11's GDS and SPEF carried their build time,
so their checksums above cannot repeat; the hand-off copies are now written
without it, and signoff/release_1.3_views.sha256 holds the header-free
checksums of S11's layout beside the 16 that repeat.
