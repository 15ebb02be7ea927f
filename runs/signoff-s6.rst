=============================
S6: release run of 1.0
=============================

S6 is the release run of Sitges-TRP 1.0: ``make signoff`` on a fresh clone
of commit 29b9837 (the release commit), with an empty home folder, only the
tool paths in the environment, ``CORES=8`` (eight threads in the layout and
the sign-off command, two in each view session) and
``SIGNOFF_ARGS=--record``. It took 31 minutes 30 seconds, exit status 0.
Against S5 it adds the pin order, the read-back of every hand-off view and
its failure test to ``make signoff``; the RTL, constraints and layout
scripts are those of S5.

Verdict::

    SIGNOFF PASS sitges_trp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles=13361 bench_objects_per_kcycle=1000 synth_cells=45595
             die_area_um2=2.6224e+06 core_area_um2=2.5507e+06 cell_area_um2=9.1008e+05
             wire_length_um=3.2513e+06 power_mw=60.701 period_ns=7
             setup_slack_ns=0.70096 hold_slack_ns=0.064737 timed_endpoints=30293
             exceptions=6 excepted_endpoints=16 max_delays_ns=47

Both goals passed (``die_area_um2`` 2.6224e+06, at most 2.6224e+06;
``bench_objects_per_kcycle`` 1000, at least 1000). The record file that S6
wrote equals S5's, figure for figure.

Worst slack by mode and corner (ns), from the slack check's items:

==========  =============  =======  =======
Mode        Corner         Setup    Hold
==========  =============  =======  =======
func        slow (1.08 V)  +0.701   +0.217
func        typ (1.20 V)   +1.808   +0.159
func        fast (1.32 V)  +2.439   +0.065
scan_shift  slow           +26.904  +0.285
scan_shift  typ            +28.008  +0.159
scan_shift  fast           +28.639  +0.081
==========  =============  =======  =======

The worst setup path at the slow corner runs from the upper table's SRAM read
data (``u_upper_table.u_ram_lo.u_macro/B_DOUT[31]``) to its read register, and
the worst hold end at the fast corner is an SRAM data input
(``u_upper_table.u_ram_hi.u_macro/A_DIN[26]``). Recovery and removal pass
with at least +0.287 ns. The match loop's worst setup slack is +0.888 ns
(``u_match.list_time[41]`` to ``u_match.m_fields[28]``, single cycle, no
exception), and the winner list to itself +1.032 ns, from the layout figures
script on the slow sign-off extraction.

Other checks: DRC 0 markers of 862 rules, LVS 10 of 10, router violations
0, IR drop 0.147% on VDD and 0.111% on VSS, power 60.70 mW, clock skew
0.163 ns, port skew 0.092 ns, coverage 99.7% of lines and 98.5% of branches,
mutants 28 of 30 and 19 of 20. The equivalence of the final netlist with the
RTL is not a full proof at 304 of 23,271 compare points (the SRAMs' bit-mask
pins), which rest on 20,000 random cycles, as the sign-off command notes; S5
had 196 such points, since the split between proof and simulation varies
from run to run.

Own checks
==========

All passed on the routed design:

* floorplan check: 128 items (starting utilization 54.01%, fill with decap
  cells);
* placed-design checks on the routed DEF: 30 items;
* scan shift simulation: 8 chains, 6,983 flops, no memory enable high or
  unknown in 1,105 shifts;
* four-state reset simulation: 0 unknown control outputs in 417 samples;
* layout figures: starting utilization 54.01%, ``clk`` minus ``axi_clk`` at
  the port registers 0.017 ns, match loop +0.888 ns;
* decap: 61,686 cells, 2.048 nF;
* views read back: each timing model against the routed block at its corner
  (1,315 arcs and 492 port loads within 5%, at least 10 ps, at all three
  corners), the abstract's size, pins and TopMetal2, each mode's
  constraints with the hand-off netlist (func setup 0.700 ns and hold
  0.217 ns, scan_shift 26.904 ns and 0.271 ns, as on the final layout), the
  GDS in KLayout (one top cell, the die outline, 11 of 11 layers, nothing on
  TopMetal2), and the copies of the DEF and extractions;
* the read-back's failure test: 18 of 18 bad views caught, among them the
  slow model against the fast block (1,315 arcs and 260 loads outside
  tolerance);
* pin order: 228 pins west, 118 north, 130 east, 16 south, each interface
  on its side.

``make size`` ran on S6's build afterwards (3 minutes 8 seconds) and gave the
specification's block size figures again: 46,086 cells with the units kept
(1.08% above the flat netlist), 45,595 synthesized + 14,040 added - 3,960
removed = 55,675 placed, and 453 to 760 hold cells that could go.

Hand-off views
==============

SHA256SUMS of build/layout/views as S6 wrote it::

    37d7748701e7467640eb0179a78974a849120b39a2e468e44d569b2bfe5fe389  sitges_trp.def
    abf39998eea6038aa0923cdb2ec2fbfc01b5c8e116674a8fadfb8cf311c43df2  sitges_trp.gds
    383d201ae43d63040e874568493859a97033c722d8d541128fac6e9ae3a34d97  sitges_trp.lef
    78387de291f2d3a17759be0d70f6d0ba9268316a43d31ee607eda98ff19b16ce  sitges_trp.v
    ed9d1a22291891c485d583027a1871e8572e3d50cd06d916815b97deb218a133  sitges_trp_fast_1p32V_m40C.checks
    8791269b6835b4101acfe284a326ba55659f113db9a1b31f5d07bb6272c10a73  sitges_trp_fast_1p32V_m40C.lib
    0c2f6e760be69fa4536074d3975d8bc5a5600d0e72f7c8922afb330792ece28e  sitges_trp_func.sdc
    0a3eea5a32a831cd232f9e972ff7089b420de0871bb53fa78cec03e529febc62  sitges_trp_pg.v
    62dcae213ca6d92c6b0c424d886213bebd07a59f54d1f29e04988f7a143bb1cb  sitges_trp_pins.csv
    80fa7f6c8197e706719bad8e7aea0721793caeefff4b8c89454017de07a097cb  sitges_trp_pins.txt
    fbe045e7c2128500f20c1c9e23dd1894e6cb64121aed26451a2d1d9dc6cf9bc6  sitges_trp_scan_shift.sdc
    73e665378e9c192a93d1730e255fc8ac6d8602e08498314dd6d5c3c9614c246f  sitges_trp_slow_1p08V_125C.checks
    aa5bb5a47b2abbf746b251976ba06f136bc591533a9cb5665ac649d1c95a5326  sitges_trp_slow_1p08V_125C.lib
    a65e861338549be1e85c0a457b53603824b37dcbe1687289c4573daa5325aca8  sitges_trp_typ_1p20V_25C.checks
    3b42874183543520d735993466b2234f19603df085dd7703fe634353ac937ae5  sitges_trp_typ_1p20V_25C.lib
    ab1d283059998d45e7b4c42c4421a57bfb2fd4b292a40aec6b412b92702d1673  fast_1p32V_m40C.spef
    7762860da216441adfe3e669d6d78042b36f069df6a679c3a414c0a2a3760267  slow_1p08V_125C.spef
    a106de396e025850349c1fc733b816df5d6124ce16e174618161d4bbf42a7734  typ_1p20V_25C.spef

The DEF, netlists, abstract, models and constraints are byte for byte those
of S5. The extractions differ only in their date line, and the GDS differs
from S5's in its header while KLayout's layout comparison finds the two
equal.

Before and after
================

======================  ===========  ===========
Figure                  S5           S6
======================  ===========  ===========
Verdict                 PASS (29)    PASS (29)
Setup, func slow        +0.701 ns    +0.701 ns
Hold, func fast         +0.065 ns    +0.065 ns
Match loop              +0.888 ns    +0.888 ns
Placed cells            55,675       55,675
Power                   60.70 mW     60.70 mW
IR drop VDD / VSS       0.147/0.111  0.147/0.111
Views read back         after the    in the run,
                        run, pass    pass
Pin order               not written  written
======================  ===========  ===========

What was not checked
====================

* Timing is static only; no back-annotated gate simulation was run.
* The SRAM is the kit's black box in LVS.
* Power leaves out glitch power.
* The stricter antenna deck ran on S5's GDS (no marker), whose geometry
  equals S6's, and is not part of ``make signoff``.
