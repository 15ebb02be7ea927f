================================================
D1 and S5: decap in the fill, and re-sign-off
================================================

S4 signed off a layout whose fill left out every decap cell, with a comment
in the flow settings that decap "breaks rule M1.b". No run record held a
marker for that. D1 looked for the cause, and S5 is the whole sign-off of the
layout with decap, on the outline that the locked limits now carry as a goal
(``die_area_um2`` at most 2,622,425).

D1: decap in the fill of S4's layout
====================================

D1 took S4's routed database (``5_2_route.odb``), ran the fill step again
with the kit platform's own list (``sg13g2_fill_1 sg13g2_fill_2
sg13g2_decap_4 sg13g2_decap_8``), and finished it to GDS like any run. It
placed 53,691 decap_8 and 7,995 decap_4 cells, and 20,525 fill cells in the
gaps under four sites.

First the kit's DRC deck ran on that GDS with only its Metal1 table
(``run_drc.py --table=metal1``, 155 s). Rule M1.b reads "Min. Metal1 space
or notch is 0.18 um". It found nothing::

    Executing rule M1.b
    KLayout DRC run for tables 'metal1' completed in 152.66 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

So there was no marker to locate and no pair of cells to name. The whole
deck then ran through the sign-off command (``--only drc,lvs`` on a copy of
the project holding D1's DEF, GDS and netlist)::

    PASS  lvs          10 of 10 items passed, 370 s
    PASS  drc          3 of 3 items passed, 1552 s
          ran 862 KLayout rules; 0 shapes of the database are missing from the GDS

The exclusion had no cause in this layout. Signal routing starts on Metal2
(``MIN_ROUTING_LAYER``), so the router draws no Metal1 beside the decaps'
rails and fingers, and the kit's decap cells abut the other cells cleanly.
The fill now takes the same list as D1, and the floorplan check asks for
decap in it (and lets decap stand in the channels and the bus lane, beside
fill and buffers).

The decap capacitance comes from a SPICE AC analysis of the kit's cell
netlists (``scripts/decap_capacitance.py``, typical models, 1.2 V, 25 C,
1 MHz): 17.92 fF for decap_4 and 35.47 fF for decap_8, 2.048 nF over the
block. The sign-off script prints it for the final layout.

S5: whole sign-off
==================

S5 was ``make signoff`` on a fresh clone of commit e713006, with an empty
home folder, only the tool paths in the environment, eight threads and
``SIGNOFF_ARGS=--record``. It took 31 minutes 37 seconds, exit status 0.
The layout differs from S4's only in the fill; placement, tree and routing
are built again and give the same figures.

Verdict::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=45595
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=9.1008e+05
             wire_length_um=3.2513e+06 power_mw=60.701 period_ns=7
             setup_slack_ns=0.70096 hold_slack_ns=0.064737 timed_endpoints=30293
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

The goals check passed both goals: ``die_area_um2`` 2.6224e+06 (at most
2.6224e+06) and ``bench_objects_per_kcycle`` 1000 (at least 1000). Record
was written by this run (runs/signoff.csv), so it was not compared.

Worst slack by mode and corner (ns):

==========  =============  =======  =======  ==================================================
Mode        Corner         Setup    Hold     Worst hold end
==========  =============  =======  =======  ==================================================
func        slow (1.08 V)  +0.701   +0.217   ``u_upper_table.u_ram_hi.u_macro/A_DIN[26]``
func        typ (1.20 V)   +1.808   +0.159   ``u_window.g_cost[2].u_cost.s3_upper[42]``
func        fast (1.32 V)  +2.439   +0.065   ``u_upper_table.u_ram_hi.u_macro/A_DIN[26]``
scan_shift  slow           +26.904  +0.285   ``u_window.s2_lower[19]`` (scan data pin)
scan_shift  typ            +28.008  +0.159   ``u_window.g_cost[2].u_cost.s3_upper[42]``
scan_shift  fast           +28.639  +0.081   ``u_window.g_cost[2].u_cost.s3_upper[42]``
==========  =============  =======  =======  ==================================================

Recovery and removal pass with at least +0.287 ns (func, fast). The match
loop's worst setup slack is +0.888 ns (``u_match.list_time[41]`` to
``u_match.m_fields[28]``), and the winner list to itself +1.032 ns, from the
layout figures script on S5's slow sign-off extraction. The loop has no
multicycle exception.

Own checks, all passed on the routed design:

* floorplan check: 128 items (the synthesized netlist read, starting
  utilization 54.01%, fill with decap cells);
* placed-design checks on the routed DEF: 30 items;
* scan shift simulation: 8 chains and 6,983 flops shifted through, no memory
  enable high or unknown in 1,105 shifts;
* four-state reset simulation: every control output known from reset on
  (417 samples);
* layout figures with the sign-off extraction: starting utilization 54.01%,
  ``clk`` minus ``axi_clk`` at the port registers 0.017 ns, match loop
  +0.888 ns;
* decap: 61,686 cells, 2.048 nF;
* hand-off views written.

Before and after
================

==============================  ==================  ==================
Figure                          S4                  S5
==============================  ==================  ==================
Verdict                         PASS (29)           PASS (29)
Die area goal                   not set             2.6224e+06, pass
Setup, func slow                +0.701 ns           +0.701 ns
Hold, func fast                 +0.065 ns           +0.065 ns
Match loop                      +0.888 ns           +0.888 ns
Placed cells                    55,675              55,675
Cell area                       910,081 um2         910,081 um2
Decap cells                     0                   61,686 (2.048 nF)
Power                           60.655 mW           60.701 mW
Leakage                         \-                  0.058 mW
IR drop VDD                     0.092%              0.147%
IR drop VSS                     0.133%              0.111%
DRC                             0 of 862 rules      0 of 862 rules
LVS                             10 of 10            10 of 10
Starting utilization            54.01% (54.6% in    54.01% in both
                                the floorplan
                                check)
==============================  ==================  ==================

Power grew by the decaps' leakage. The static drop moved on both rails
(worst VDD node now at ``rebuffer8731``, 606.6 by 862.1 um, 1.76 mV), since
the decaps add current and rail connections; both stay far under the 3%
limit. The cause of each rail's shift was not traced further.

What was not checked
====================

* Timing is static only; no back-annotated gate simulation was run.
* The SRAM is the kit's black box in LVS.
* Power is from activity of a run without cell delays, so glitch power is
  left out.
* The stricter antenna deck is a probe outside ``make signoff``. It ran on
  S5's GDS in 14.4 minutes on one core and found no marker.
