==========================================
S7 to S9: release runs of 1.1
==========================================

Release 1.1 gates the register banks, builds designed trees for the reset
release nets and the scan enable, shares tie cells and adds an ECO stage
on the routed database. Each of S7, S8 and S9 is ``make signoff`` on a
fresh clone, with an empty home folder, only the tool paths in the
environment, ``CORES=8`` and ``SIGNOFF_ARGS=--record``.

* S7, commit b91a4ec, 30 minutes 51 seconds: ``SIGNOFF FAIL``, 28 checks
  passed, drc failed. The KLayout deck found four M2.b markers ("Min.
  Metal2 space or notch: 0.21 um"), 0.01 um notches at x = 1893.7 um, on
  the rotated calendar's west-edge pins, all on tie nets that the new tie
  sharing had run from pin to neighbouring pin. The router's own check was
  clean. Every own check passed. Commit 9d4e6e2 keeps one tie per pin on a
  turned macro, and the sign-off's drc check alone then passed on the
  layout rebuilt from it (0 markers of 862 rules).
* S8, commit 89fce38 (with the second bench), 36 minutes 10 seconds:
  ``SIGNOFF PASS``, 29 checks passed, but the clock tree report stopped on
  a router antenna diode on a ``clk`` net, so ``make signoff`` ended with
  status 2. Commit 00ac6a3 passes over diodes in that report.
* S9, commit 00ac6a3, the release run of 1.1, 40 minutes 43 seconds (a
  stricter antenna probe ran beside it): ``SIGNOFF PASS``, 29 checks
  passed, and every own check passed; ``make signoff`` exit status 0.

The layout scripts, RTL and constraints of S8 and S9 are the same, and S9
gave S8's layout and figures (the final DEF is equal byte for byte, and
the sign-off's figures line is the same). The figures below are S9's.

Verdict::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=44959
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=8.7934e+05
             wire_length_um=3.1977e+06 power_mw=40.7 period_ns=7
             setup_slack_ns=0.38648 hold_slack_ns=0.031665 timed_endpoints=30353
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

Both goals passed (``die_area_um2`` 2.6224e+06, at most 2.6224e+06;
``bench_objects_per_kcycle`` 1000, at least 1000). The run wrote
runs/signoff.csv with ``--record``.

Before and after
================

Cells and area
--------------

=====================================  ==========  ==========
Figure                                 S6 (1.0)    S9 (1.1)
=====================================  ==========  ==========
Synthesized cells                      45,595      44,959
Placed cells (fill excluded)           55,675      51,676
Cell area (um2)                        910,081     879,340
Placed utilization                     62.1%       60.9%
Starting utilization                   54.01%      53.83%
Hold and SRAM delay cells              1,259       741
Setup and design-rule repair buffers   6,991       3,845
Gates remapped by repair               1,574       0
Reset and scan enable tree buffers     \-          1,249
Clock tree buffers and balance cells   1,208       1,278
Clock gates                            4           34
Tie cells                              2,527       1,252
Decap in the fill (typical)            2.048 nF    2.128 nF
Wire length (um)                       3,251,300   3,197,723
=====================================  ==========  ==========

The ECO stage (log 5_4_eco.log) took the routed design from 53,630 cells to
51,676::

    ECO: removed hold buffers 594
    ECO: removed repair buffers 1414
    ECO: downsized cells 701
    ECO: mend round 1 for setup at slow
    ECO: mend round 1 changed 171 cells, rerouted 287 nets
    ECO: after slow setup 0.377 hold 0.242
    ECO: after fast setup 2.160 hold 0.047
    ECO: router DRC violations 0

Power
-----

Workload power from the sign-off's power check (workload test, func,
typical corner, glitch power left out), grouped by scripts/power_groups.py:

==========================================  ========  ========
Group (mW)                                  S6 (1.0)  S9 (1.1)
==========================================  ========  ========
Flip-flops, plain                           18.30     13.76
Flip-flops with an enable fed back into D   11.06     2.93
Clock network (gates and tree buffers)      11.94     6.40
SRAM macros                                 14.16     13.57
Repair and port buffers                     2.69      1.89
Hold buffers                                0.72      0.34
Other logic                                 1.79      1.76
Fill, decap and antenna cells               0.05      0.05
Total                                       60.70     40.70
==========================================  ========  ========

Idle power from ``make power-idle`` (tests/idle_tb.sv on the final netlist,
2,000 ``clk`` cycles after reset and sweep, the sign-off extraction at the
typical corner), in the router's timing session and in OpenROAD:

====================================  =============  ==========  =============  ==========
Group (mW)                            S6, router     S9, router  S6, OpenROAD   S9, OpenROAD
====================================  =============  ==========  =============  ==========
Flip-flops                            7.72           2.29        15.54          4.57
Clock network                         7.84           2.91        7.84           2.91
SRAM macros                           0.81           0.81        0.81           0.81
Other logic, fill and decap           0.06           0.06        0.06           0.06
Total                                 16.44          6.06        24.25          8.35
====================================  =============  ==========  =============  ==========

Pins annotated from the idle activity: 98.1% (S6) and 98.9% (S9) in the
router's session.

Timing
------

Worst slack by mode and corner (ns), from the slack check's items:

==========  ======  ========  ========  ========  ========
Mode        Corner  S6 setup  S9 setup  S6 hold   S9 hold
==========  ======  ========  ========  ========  ========
func        slow    +0.701    +0.386    +0.217    +0.238
func        typ     +1.808    +1.771    +0.159    +0.138
func        fast    +2.439    +2.428    +0.065    +0.032
scan_shift  slow    +26.904   +26.814   +0.285    +0.248
scan_shift  typ     +28.008   +27.971   +0.159    +0.138
scan_shift  fast    +28.639   +28.627   +0.081    +0.071
==========  ======  ========  ========  ========  ========

The worst setup path at the slow corner now runs from a window slot
(``u_window.ent_data[115]``) to the head limit (``u_window.head_limit[19]``),
the worst hold end at the fast corner is an SRAM data input fed by the
lower ingress (``u_lower_table.u_ram_hi.u_macro/A_DIN[31]``).

=========================================  ==========  ==========
Reset timing (ns), func                    S6 (1.0)    S9 (1.1)
=========================================  ==========  ==========
Core tree: buffers, depth                  299, 23     224, 5
Core tree: worst slew, slow                0.524       0.152
Core: recovery slack, slow                 +1.254      +4.818
Core: removal slack, fast                  +0.308      +0.503
Bridge tree: buffers, depth                18, 6       16, 4
Bridge tree: worst slew, slow              0.347       0.109
Bridge: recovery slack, slow               +11.193     +12.259
Bridge: removal slack, fast                +0.287      +0.465
Match loop (winner list), slow             +0.888      +0.459
Winner list to itself, slow                +1.032      +0.511
=========================================  ==========  ==========

The reset figures come from ``make reset-report`` on the final layout with
each corner's sign-off extraction, S6's read by the same report. The match
loop is single cycle with no exception in both; its worst path now runs
from ``u_match.list_time[40]`` to ``u_match.m_cost[4]``.

Clock trees, IR drop
--------------------

=========================================  ==========  ==========
Figure                                     S6 (1.0)    S9 (1.1)
=========================================  ==========  ==========
Clock skew (sign-off)                      0.163 ns    0.177 ns
Port register skew (sign-off)              0.092 ns    0.076 ns
Clock latency (sign-off)                   1.529 ns    1.636 ns
Clock pin slew, typical                    \-          54.6 ps
``clk`` minus ``axi_clk``, port registers  +0.017 ns   +0.005 ns
IR drop, VDD                               0.147%      0.068%
IR drop, VSS                               0.111%      0.067%
=========================================  ==========  ==========

Per clock and gate, from ``make clock-report`` (S9), the slow corner's
skew and mean insertion and the gate's distance from the middle of its
sinks (the typical and fast corners are in the report's table):

========================================  =====  =============  ======  ==============  ===================
Clock or gate                             Sinks  To sinks (um)  Levels  Skew slow (ns)  Insertion slow (ns)
========================================  =====  =============  ======  ==============  ===================
clk                                       684    615            9       0.117           1.706
u_calendar.g_bank[0].u_bank_gate.u_cell   64     4              9       0.041           1.750
u_calendar.g_bank[1].u_bank_gate.u_cell   64     18             9       0.064           1.729
u_calendar.g_bank[2].u_bank_gate.u_cell   64     31             9       0.049           1.750
u_calendar.g_bank[3].u_bank_gate.u_cell   64     10             9       0.041           1.755
u_calendar.g_bank[4].u_bank_gate.u_cell   64     9              9       0.048           1.717
u_calendar.g_bank[5].u_bank_gate.u_cell   64     19             9       0.078           1.691
u_calendar.g_bank[6].u_bank_gate.u_cell   64     10             9       0.048           1.740
u_calendar.g_bank[7].u_bank_gate.u_cell   64     4              9       0.011           1.759
u_calendar.u_read_gate.u_cell             32     4              8       0.003           1.640
u_calendar.u_record_gate.u_cell           64     139            8       0.057           1.801
u_drain.u_line_gate.u_cell                128    14             9       0.030           1.748
u_fit.u_gate.u_cell                       1504   185            8       0.094           1.691
u_lower_ingress.u_data_gate.u_cell        64     43             9       0.037           1.718
u_lower_table.u_data_gate.u_cell          64     22             8       0.006           1.784
u_match.u_result_gate.u_cell              238    143            8       0.073           1.741
u_regs.g_counter[0].u_count_gate.u_cell   32     35             9       0.029           1.784
u_regs.g_counter[10].u_count_gate.u_cell  32     1              9       0.006           1.743
u_regs.g_counter[1].u_count_gate.u_cell   32     5              9       0.005           1.726
u_regs.g_counter[2].u_count_gate.u_cell   32     20             9       0.038           1.704
u_regs.g_counter[3].u_count_gate.u_cell   32     1              9       0.055           1.741
u_regs.g_counter[4].u_count_gate.u_cell   32     8              9       0.009           1.754
u_regs.g_counter[5].u_count_gate.u_cell   32     3              9       0.011           1.737
u_regs.g_counter[6].u_count_gate.u_cell   32     5              9       0.051           1.747
u_regs.g_counter[7].u_count_gate.u_cell   32     5              9       0.010           1.712
u_regs.g_counter[8].u_count_gate.u_cell   32     4              9       0.005           1.741
u_regs.g_counter[9].u_count_gate.u_cell   32     2              9       0.006           1.729
u_regs.u_config_gate.u_cell               248    41             8       0.040           1.777
u_track_table.u_data_gate.u_cell          64     14             8       0.006           1.724
u_upper_ingress.u_data_gate.u_cell        64     8              9       0.015           1.742
u_upper_table.u_data_gate.u_cell          60     10             8       0.025           1.731
u_window.u_head_gate.u_cell               276    38             8       0.050           1.729
u_window.u_pend_gate.u_cell               145    14             9       0.064           1.739
u_window.u_score_gate.u_cell              1673   128            8       0.072           1.709
u_window.u_slot_gate.u_cell               680    25             8       0.093           1.729
axi_clk                                   145    130            7       0.009           1.714
========================================  =====  =============  ======  ==============  ===================

The large banks' gates stand farther from the middle of their sinks (the
fit's 185 um, the scoring stages' 128 um), since the legalizer and the
repairs after the tree move them. Every subtree keeps its skew under
0.1 ns at the slow corner.

Other checks
============

DRC 0 markers of 862 rules, LVS 10 of 10, router violations 0, equivalence
of the final netlist with the synthesized one proved at every point, the
RTL check with 296 register next states and 7 macro inputs left to 64
random runs of 20,000 cycles (no difference), coverage 99.7% of lines and
98.5% of branches, mutants 28 of 30 and 19 of 20 with both benches. Own
checks: floorplan check, routed placed-design checks, scan shift
simulation (8 chains, 6,983 flops), four-state reset simulation (0 unknown
in 417 samples), layout figures, decap capacitance, clock and reset tree
reports, the reset report's failure test, the idle power run, and the
read-back of every hand-off view with its failure test (18 of 18 bad views
caught). The hand-off files differ from S6's, since the layout changed.
The first 16 hex digits of their SHA-256 in S9 (SHA256SUMS of the run)::

    c212c3ee9d6e07ff  sitges_trp.def
    b345e8ea29b8aaea  sitges_trp.gds
    4b8476ff14776c45  sitges_trp.lef
    f9e1365344b94b6a  sitges_trp.v
    24c2e36c67351b75  sitges_trp_slow_1p08V_125C.lib

The stricter antenna probe of the closing notes (outside ``make signoff``)
found no marker on S8's GDS, whose layout equals S9's.

What was not checked or is weak
===============================

* Setup at the slow corner keeps +0.386 ns, 0.036 ns above the target of
  5% of the period. The ECO stage's floor of 0.35 ns and its guard set it.
* Hold at the fast corner keeps +0.032 ns, at an SRAM data input. The ECO
  stage removed SRAM delay cells while its own extraction read those inputs
  at 0.1 ns or more; the sign-off reads them lower.
* IR drop moved between the layouts (S7 read 0.169% on VDD, S9 0.068%)
  with the same grid. Its cause was not traced, as with the change between
  S4 and S5.
* Power and IR drop are estimates without glitch power. Timing is static
  only.
