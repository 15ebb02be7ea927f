===============================================
S3 and S4: whole sign-off of the frozen design
===============================================

Both runs were ``make signoff`` (synthesis, every layout stage to GDS, the
whole ``signoff run signoff/sitges_trp.toml``, the project's own checks and
the hand-off views) on a fresh clone, with an empty home folder and only the
tool paths in the environment. The RTL is the frozen one (commit cdcf11d);
the floorplan is the 54% outline (core 2020.32 by 1262.52 um).

S3: record file short of figures
================================

S3 ran on commit 0e2cfa8. Every check passed but ``record``::

    FAIL  record  7 figures are not in runs/signoff.csv: bench_cycles,
          bench_objects_per_kcycle, excepted_endpoints, exceptions,
          max_delays_ns and 2 more

runs/signoff.csv had been written by a partial run (Q3, six groups), which
renews only those groups' figures. The sign-off script now passes
``SIGNOFF_ARGS`` to the sign-off command, so that one whole run with
``--record`` writes every figure; S4 is that run. S3's build was on a machine
that was since replaced, so its reports are not kept; its figures, as read
from its reports at the time, equal S4's to every digit given below.

S4
==

S4 ran on commit 453c4db with ``SIGNOFF_ARGS=--record``. ``make signoff``
took 37 minutes 41 seconds on eight threads: synthesis 13 s, the layout
stages to GDS and the pictures 1 minute 53 seconds, the sign-off command 33.5
minutes (its DRC ran for 2008 s beside the other checks), the own checks and
the views 2 minutes. Exit status 0.

Verdict::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=45595
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=9.1008e+05
             wire_length_um=3.2513e+06 power_mw=60.655 period_ns=7
             setup_slack_ns=0.70096 hold_slack_ns=0.064737 timed_endpoints=30293
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

Frozen, rebuilt and levels have nothing to judge in this configuration (no
frozen or rebuilt view, one level), faults has no project fault listed, and
record was written rather than compared in this run.
A second, partial run on S4's build, with the file that S4 wrote and without
``--record`` (``--only
bench,size,placement,routing,power,slack,exceptions,constrained,record``),
compared them: ``PASS  record  16 of 16 items passed``.

Results by check:

==============  =======  ======================================================
Check           Verdict  Figure
==============  =======  ======================================================
lock, design    pass     2 of 2, 14 of 14
size            pass     45,595 synthesized cells, 6,983 registers
bench           pass     16 of 16; 13,361 cycles, 1000 objects per 1000 cycles
coverage        pass     lines 99.676% (922 of 925), branches 98.503% (329 of
                         334)
mutants         pass     93.3% (28 of 30), control 95% (19 of 20); survivors
                         15, 25 and 94 (runs/bench.rst)
gatesim         pass     24 of 24
equiv, rtl      pass     6 of 6, 7 of 7 (304 of 23,271 compare points on
                         20,000 random cycles: the SRAMs' bit-mask pins)
structure       pass     7 of 7, the 10 unread AXI inputs listed
crossings       pass     5 of 5, ``clk`` and ``axi_clk`` declared related
placement       pass     55,675 placed cells, 62.1%, cell area 910,081 um2
macros, grid    pass     7 of 7, 7 of 7
antenna         pass     1 of 1
routing         pass     0 router violations, 0 of 56,434 nets open;
                         3,251,252 um of wire, none on Metal1 or TopMetal1/2
parasitics      pass     3 of 3 corners extracted
corners         pass     12 of 12
slack           pass     36 of 36 (table below)
clocks          pass     skew 0.163 ns, latency 1.529 ns, port skew 0.092 ns,
                         clock slew 56.5 ps
electrical      pass     19 of 19
sdc             pass     21 of 21
constrained     pass     19 of 19; 30,293 timed endpoints
exceptions      pass     3 of 3; 6 exceptions, 16 excepted endpoints
power           pass     60.66 mW over the workload (clock 11.94, macros 14.16)
ir              pass     VSS 0.133% (1.6 mV), VDD 0.092% (1.1 mV), limit 3%
lvs             pass     10 of 10 (the SRAM macro is the kit's black box)
drc             pass     0 markers of 862 rules, GDS equal to the database
==============  =======  ======================================================

Worst slack by mode and corner (ns), from the slack check's items:

==========  =============  =======  =======  =========================================================
Mode        Corner         Setup    Hold     Worst hold end
==========  =============  =======  =======  =========================================================
func        slow (1.08 V)  +0.701   +0.217   ``u_upper_table.u_ram_hi.u_macro/A_DIN[26]``
func        typ (1.20 V)   +1.808   +0.159   ``u_window.g_cost[2].u_cost.s3_upper[42]`` (scan data pin)
func        fast (1.32 V)  +2.439   +0.065   ``u_upper_table.u_ram_hi.u_macro/A_DIN[26]``
scan_shift  slow           +26.904  +0.285   ``u_window.s2_lower[19]`` (scan data pin)
scan_shift  typ            +28.008  +0.159   ``u_window.g_cost[2].u_cost.s3_upper[42]``
scan_shift  fast           +28.639  +0.081   ``u_window.g_cost[2].u_cost.s3_upper[42]``
==========  =============  =======  =======  =========================================================

The worst setup path at the slow corner runs from the upper table's SRAM read
data (``u_upper_table.u_ram_lo.u_macro/B_DOUT[31]``) to its read register.
Recovery and removal at every corner pass with at least +0.287 ns (``func``,
fast, the AXI reset into ``u_bridge``).

Own checks
==========

All ran after the sign-off command, on the final netlist and DEF, and passed:

* floorplan check on the routed DEF: 127 items passed, 0 failed (outline
  2020.32 by 1262.52 um, 1.600:1; macro slots, halos, fences, bus lane, pin
  edges; nothing on TopMetal2; fill without decap);
* scan check on the routed DEF: 30 items passed (8 chains, 0 to 6 on ``clk``
  with 976 or 977 flops, 7 on ``axi_clk`` with 145; no chain ends on a
  synchronizer's first stage; 6,983 flops in chains);
* scan shift simulation: 8 chains and 6,983 flops shifted through
  (1,105 shifts at 40 ns, response complete), 14 memory enables watched and
  never high or unknown while shifting;
* four-state reset simulation: every control output known from reset on
  (0 unknown in 417 samples each);
* layout figures with the sign-off extraction (slow corner):

  ==========================================  ==========================
  Figure                                      S4
  ==========================================  ==========================
  starting utilization                        54.01% (core 2.5507 mm2)
  core, aspect                                2020.32 x 1262.52 um, 1.600
  die                                         2040.48 x 1285.20 um
  ``clk`` port registers (364)                1.510 to 1.667 ns, skew 0.158
  ``clk`` macro clock pins (14)               1.533 to 1.668 ns, skew 0.135
  ``axi_clk`` port registers (88)             1.569 to 1.576 ns, skew 0.007
  ``clk`` minus ``axi_clk``, port registers   0.017 ns (means)
  match loop                                  +0.888 ns
  winner list to itself                       +1.032 ns
  ==========================================  ==========================

  The match loop's worst path runs from ``u_match.list_time[41]`` to
  ``u_match.m_fields[28]``. S4's figures script printed a clock leaf fanout
  of 9, which counted each net's driver with its loads; the script now
  counts loads only, and read 8 on S4's layout and extraction;
* hand-off views written (``make views``), each timing model in a session
  with only its corner loaded.

The floorplan check's own starting utilization (54.6%) counts the
synthesized cells with scan flops as plain flops; the layout figures script
(54.01%) takes the synthesized cell area as it stands. Both lie within the
floorplan's 54% target as that check reads it (plus or minus 3 points).

Probe outside the flow
======================

A stricter form of the kit's antenna deck, which counts no diode that only a
higher metal joins, ran on S4's GDS in 15.5 minutes on one core and found no
marker in any of its rules. It is not part of ``make signoff``.

What was not checked
====================

* Timing is static: no gate simulation with back-annotated delays was run.
* The SRAM is the kit's black box in LVS; its inside is not checked.
* Power is from activity of a run without cell delays, so glitch power is
  left out (the sign-off's note).
* The size target (about 31,000 placed cells) is missed: 55,675 placed
  (runs/sizing.rst).
