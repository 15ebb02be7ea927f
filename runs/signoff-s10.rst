==========================================================
S10 and M1, M2: release run of 1.2 and its metal-fix runs
==========================================================

Release 1.2 makes the block ready for a fix after tape-out: spare cells, a
metal revision field in ``PARAM`` [15:12], a metal-only ECO path, IR drop
fed at the chip's assumed TopMetal2 crossings, a gate-level simulation with
back-annotated delays, layout stages redone by content, and an ECO stage
whose timing agrees with sign-off. S10 is ``make signoff`` on a fresh clone
of commit 3370000, with an empty home folder, only the tool paths in the
environment, ``CORES=8`` and ``SIGNOFF_ARGS=--record``. It took 51 minutes
17 seconds, of which the sign-off command took 37; ``make signoff`` ended
with status 0, and the run wrote runs/signoff.csv.

Verdict::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=44962
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=9.0219e+05
             wire_length_um=3.13e+06 power_mw=40.956 period_ns=7
             setup_slack_ns=0.37039 hold_slack_ns=0.082588 timed_endpoints=30353
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

Every own check of the sign-off script passed: the floorplan and placed
design checks, the scan shift simulation (8 chains, 6,983 flops, no memory
enable high or unknown in 1,105 shifts), the four-state reset simulation,
the gate-level cases with delays and their failure test, the layout
figures, the clock and reset tree reports, idle power, the hand-off views
and their read-back test, the feed points' match with the final DEF, and
the block's IR share at both pitches.

The layout scripts were first run on a trial build of the same commits
(runs R1 and R2 of the run table). R1 had the revision field without
spares and qualified the metal-only ECO on one tie swap. R2, with spares,
passed 22 sign-off checks in a partial run after two fixes found there: a
tie cell and its net of the same name stopped the sign-off's netlist
reader (commits f26f5da and 1130e68).

Before and after
================

========================================  ==========================  ==========================
Figure                                    S9 (1.1)                    S10 (1.2)
========================================  ==========================  ==========================
Synthesized cells                         44,959                      44,962
Placed logic cells (spares apart)         51,676                      52,115
Spare cells                               0                           1,430 (2.74%)
Ties at spare cells                       0                           390
Hold and SRAM delay cells                 741                         717
Setup and design-rule repair buffers      3,845                       3,825
Cell area (um2, spares included)          879,340                     902,194
Setup, slow / typ / fast, func (ns)       +0.386 / +1.771 / +2.428    +0.370 / +1.773 / +2.405
Hold, fast / typ / slow, func (ns)        +0.032 / +0.138 / +0.238    +0.083 / +0.156 / +0.258
scan_shift setup slow, hold fast (ns)     +26.814, +0.071             +26.845, +0.083
Match loop, winner list (ns)              +0.459, +0.511              +0.429, +0.433
Workload power, typical (mW)              40.70                       40.96
Idle power, router / OpenROAD (mW)        6.06 / 8.35                 6.30 / 8.58
IR drop, VDD / VSS                        0.068% / 0.067% (straps)    0.137% / 0.130% (100 um)
Clock skew, latency, port skew (ns)       0.177, 1.636, 0.076         0.165, 1.553, 0.076
Decap (nF, typical)                       2.128                       2.061
========================================  ==========================  ==========================

Setup is 16 ps lower than in S9 and stays 20 ps above the target of 0.35
ns. Hold at the fast corner is 51 ps higher, because the ECO stage now
reads it as sign-off does (section E-6 below) and its mend repairs to that
view. The spares add no switching power, since nothing in them toggles.

Spare cells
===========

130 groups of 11 cells, 1,430 spares with 390 ties of their own, placed by
flow/spares.tcl. Reach on S10's final DEF (scripts/spare_reach.py, limit
150 um, Manhattan, centre to centre)::

    Kind                Spares  Worst um  Farthest logic cell
    sg13g2_nand2_1         260     130.8  u_track_table.trk_rd_data[13]$_DFF_P_
    sg13g2_nor2_1          130     127.2  _38528_
    sg13g2_inv_1           260     119.1  _55194_
    sg13g2_a21oi_1         130     126.5  u_upper_table.rd_data[41]$_DFF_P_
    sg13g2_o21ai_1         130     127.1  rebuffer8603_kept28058
    sg13g2_mux2_1          130     131.6  u_upper_table.rd_data[18]$_DFF_P_
    sg13g2_xor2_1          130     127.1  _53238_
    sg13g2_buf_2           130     131.9  _70209_
    sg13g2_dfrbp_1         130     127.4  sram_hold24040
    spares 1430, logic cells 50412, 2.84% of the logic cells; limit 150 um
    PASS

The reach script counts logic cells without ties (50,412), as the
specification defines them for the reach; the size count of the targets
includes ties (52,115). Spares are 2.84% and 2.74% of the two.

The placed logic cell count misses its target of 52,000 by 115. Three ECO
settings were tried on the same routed layout: a setup guard of 0.12 ns
with the mend repairing to 0.38 ns gave 52,670, the same guard with the
mend to 0.36 ns gave 52,669, and a guard of 0.25 ns with the mend to 0.36
ns gave 52,115. The stage's trial view keeps only the driver side of a
changed net's wire, and read setup up to 0.36 ns better than the routed
result, so buffers removed in trial came back in the mend. The spare
groups' 390 ties count as logic cells. The miss is a row of
signoff/pending.

IR drop at the feed points
==========================

The sources are the 431 (VDD) and 432 (VSS) crossings of the assumed chip
TopMetal2 grid (integration notes, section "Power").

=============================  =================  =================  ======================
Feed                           VDD                VSS                Run
=============================  =================  =================  ======================
Crossings at 100 um            0.137% (1.64 mV)   0.130% (1.56 mV)   S10 ir check
Crossings at 200 um            0.138% (1.65 mV)   0.130% (1.56 mV)   S10, ir_pitch200
=============================  =================  =================  ======================

Both are far within the block's share of 1.5% a rail (scripts/ir_share.py
in make signoff). The sign-off refuses a tightened ``ir_drop_pct`` over the
included limits, so that share is held by the own script, and a 'tool:'
row of signoff/pending says so. The worst VDD point is a repeater in the
raw-line bus band (``rebuffer8628_kept28091`` at 639.4, 975.5 um) and the
worst VSS point an input buffer at the west edge (``input8052``). On S9's
layout the same feed read 0.070% on VDD. The rise from S9 to S10 was not
traced further; its worst point lies in the same band as the move below.

The move from 0.169% (S7) to 0.068% (S9) with every strap held was traced
on the two builds. The grid is the same in S6, S7 and S9, and so is the
total current (34.03 and 33.92 mA). In S7 the raw-line bus repeaters
between x 537 and 717 um all sat in rows 224 and 225, so one VDD rail (y
861.84 um) fed 522 uW while the next fed nothing, and the via stack at x
656.95 um carried 194 uA, about 1.75 mV through its 9 ohm. In S9 the same
buffers share two rails, the largest stack current is 82 uA, and the worst
point moved to the east-edge port buffers at 0.82 mV. The figure therefore
follows where the placer puts those repeaters.

Gate-level simulation with delays
=================================

``make gls`` on S10's final netlist, SDF from the sign-off extraction (one
session a mode and corner), every cell annotated, every timing check on::

    case       corner  zero s  timed s    paths    wires   checks violated trace lines
    reset      slow      0.32     1.34   213730   140431   128648        0         378
    reset      fast      0.32     0.84   213730   140431   128648        0         378
    sweep      slow      0.55     1.36   213730   140431   128648        0         834
    sweep      fast      0.55      1.1   213730   140431   128648        0         834
    workload   slow      3.84     7.72   213730   140431   128648        0        2376
    workload   fast      3.84     6.89   213730   140431   128648        0        2376
    scan       slow      0.95    15.12   213730   140431   128648        0        3319
    scan       fast      0.95    12.18   213730   140431   128649        0        3319

Every delayed trace equals its zero-delay trace cycle by cycle. ``make
gls-test`` passed 4 of 4: the comparison fails on an SDF with one clock
gate's delay 1.5 ns longer (traces differ, 1,974 checks violated) and on
one with an SRAM's delays 1.5 ns longer, and the shift check fails on a
chain one flop longer. The SDF carries no OCV derate or clock uncertainty,
so this is less pessimistic than static timing, and the 180 wires into the
output ports are not annotated.

ECO stage against sign-off (E-6)
================================

scripts/eco_correlation.py on S10's ECO endpoint report and the sign-off's
timing tables, 20 worst endpoints each:

===========  ==================  ===================================================
Table        ECO minus sign-off  Note
===========  ==================  ===================================================
slow setup   -3.0 to +0.5 ps
slow hold    -1.8 to +0.6 ps
fast hold    -2.4 to -0.7 ps
fast setup   +12.1 to +12.6 ps   all from the valve_ready port, at +2.41 ns of slack
===========  ==================  ===================================================

Three of the four tables agree within 10 ps. At fast setup the stage,
which loads both corners in one session, takes one reference register of
the port budget for both corners, while sign-off takes each corner's own,
so its port paths read 12 ps optimistic; these endpoints have 2.4 ns of
slack. Worst lines::

    u_fit.s3_g[18]$_DFF_P_/D                                   +0.3692   +0.3704    -0.0012
    u_lower_table.u_ram_lo.u_macro/A_DIN[9]                    +0.2580   +0.2576    +0.0004
    u_drain.count[0]$_DFFE_PP0P_/D                             +2.4176   +2.4053    +0.0122
    u_bridge.access_addr[0]$_DFFE_PP0P_/D                      +0.0819   +0.0826    -0.0007

Metal-only dry run
==================

M2 is ``make eco-dry-run`` in S10's clone (commit 1638e10, which changes
only the metal-fix scripts), on top of S10's release database, with
``SIGNOFF_ARGS=--record``. The design file sets ``TRP_METAL_REV=1``, the
RTL is synthesized again with the frozen settings, and the patch is::

    eco patch: changed endpoints 1
    eco patch: tie swaps 1
    eco patch: changed after tie swaps 0
    eco patch: spares used 3
    eco patch: gates rebuilt 3

The tie swap moves revision bit 0 from its tie-low to its tie-high cell.
Three gates (an OAI21, an inverter and a NAND2 that load only
configuration registers) are rebuilt from spares of their kind 6 to 20 um
away; spare and gate exchange their pins, so the gate is left tied as a
spare. The connection-only ECO applied 10 edits, touched 17 nets, and the
router and the antenna check found nothing.

M2 took 36 minutes 24 seconds, of which the sign-off took 35, and ended
with status 0::

    SIGNOFF PASS sitges_trp_metal_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=45141
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=9.0219e+05
             wire_length_um=3.1301e+06 power_mw=40.956 period_ns=7
             setup_slack_ns=0.37035 hold_slack_ns=0.082588 timed_endpoints=30353
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

The frozen check, against S10's final DEF:

==============  =====
Figure          M2
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   13
==============  =====

Its items all passed: base layers, pins, pin order and outline unchanged,
and no change on TopVia1, TopMetal1, TopVia2 or TopMetal2. Equivalence
passed against the netlist synthesized with ``TRP_METAL_REV=1``, the RTL
check against that RTL, and the second bench's ``+test=revision`` read 1.
Timing in both modes, DRC (0 markers), LVS (10 of 10) and the rest passed
as in S10. The resynthesized netlist has 45,141 cells against the
release's 44,962, since synthesis builds the read multiplexer anew around
the other constant; the layout keeps the released cells, and only the
comparison of the two netlists reads it. M2 wrote the metal fix's own rows
of runs/signoff.csv with ``--record``, beside S10's.

M1, the first dry run on commit 3e892ba, added each spare as one more
load on its gate's input nets. Its sign-off failed electrical: a repair
buffer drove 9 loads (limit 8). Commit 1638e10 swaps the pins instead and
makes the ECO refuse any touched net over the fanout limit; M1 was stopped
before its DRC had ended.
