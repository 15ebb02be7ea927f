# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, at 7.0 ns, with seven
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs.

![Routed layout, run S6](runs/sitges_trp_routed.png)

The routed layout of run S6, the release run: the lower object table along
the north edge, the upper object table and the track table in the south, the
calendar in the east column, the match core and fit pipeline in the middle
band.

## Targets

Measured in run S6, the release run (`make signoff` from a clean checkout of
the release commit 29b9837, with the RTL frozen at cdcf11d); runs are
described in [runs/runs.rst](runs/runs.rst) and S6 in
[runs/signoff-s6.rst](runs/signoff-s6.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 210 ps | 7.0 ns, setup slack >= 0 | +0.701 ns (typical +1.808, fast +2.439) | sign-off |
| AXI4-Lite clock | 14.0 ns, timed with `clk` | included above | sign-off |
| Hold, fast corner | >= 0 | +0.065 ns (typical +0.159, slow +0.217) | sign-off |
| Scan shift, 25 MHz | setup and hold >= 0 | setup +26.904 ns, hold +0.081 ns (fast) | sign-off |
| Port budgets | 2.8 / 3.2 / 3.5 / 6.3 ns | met; port skew 0.092 ns | sign-off |
| Clock trees | fanout <= 8, balanced, port registers near their mean | skew 0.163 ns, latency 1.529 ns; `clk` minus `axi_clk` at the port registers 0.017 ns | sign-off, own script |
| Outline | rectangle 1.6:1, die area at most 2,622,425 um2 (frozen) | core 2020.32 x 1262.52 um (1.600), die 2040.48 x 1285.20 um = 2,622,425 um2 | sign-off goal, own script |
| Starting utilization | 54% | 54.01% | own script |
| Routing layers | Metal2 to Metal5, TopMetal1 for supply | signal wires on Metal2 to Metal5 only | sign-off |
| Static IR drop | <= 3% per rail | 0.111% VSS, 0.147% VDD | sign-off |
| Throughput | >= 1000 lower objects per 1000 cycles | 1000 | bench, workload run |
| Match loop | single cycle, slack reported | +0.888 ns, no exception | own script, sign-off extraction |
| DRC, LVS | clean | 0 markers of 862 rules; 10 of 10 | sign-off |
| Coverage | >= 90% lines and branches | 99.7% lines, 98.5% branches | sign-off |
| Size | about 31,000 placed cells (an estimate) | 45,595 synthesized, 55,675 placed; the specification's section "Block size" replaces the estimate with these figures | sign-off, own scripts |

## Release 1.0

Release 1.0 is commit 29b9837, which hands the frozen design to chip
integration. Its release run S6 signed it off: `SIGNOFF PASS` with 29 checks
passed, the die area goal among them, and frozen, rebuilt, levels, faults
and record not applicable (record was written by that run). The project's
own checks on the routed design passed too: floorplan and scan checks, the
scan shift simulation through all eight chains with no memory enabled while
shifting, the four-state reset simulation, the layout figures above and the
read-back of every hand-off view, with its failure test. Every figure in
this README is from run S6 unless it names another run, and S6 gave the same
figures as S5, the first run with decap in the fill. The fill places 61,686
decap cells (2.048 nF at the typical corner). The checksums of the hand-off
views that S6 wrote are in its record. CI (`make ci`) passed 9 of 9 steps on
a clean checkout of 29b9837 with an empty home folder.

The RTL is frozen at commit cdcf11d, as the specification's section "RTL
freeze" says, and the outline with it: core 2020.32 x 1262.52 um, die
2040.48 x 1285.20 um (2.6224 mm2), for 54% starting utilization as the
specification defines it (synthesized cells and macros over the core). From
the freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and CI runs the bench with coverage and the mutant draw.

Open:

* three mutants survive the bench (the configuration gate's clock, the
  calendar's sweep_armed, the acknowledge toggle's clear value); each is
  listed with its reason in runs/bench.rst;
* between 453 and 760 hold cells (5,405 to 9,767 um2) could go with hold
  still met, an estimate in the specification's section "Block size"; their
  recovery is later work;
* the stricter antenna deck is a probe outside `make signoff` (no marker
  on S5's GDS, whose geometry equals S6's).

Not checked: timing is static only, with no gate-level simulation on
back-annotated delays; the SRAM is the kit's black box in LVS; power leaves
out glitch power. The integration notes
([doc/integration.rst](doc/integration.rst)) give the caveats of the timing
models.

## Running

The test command, which CI runs on every landing, is

    make ci

It checks the reference model and its cases, runs the bench with coverage
and mutants through the sign-off command, synthesizes, places (floorplan,
grid, scan, placement), checks the placed design against the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the early
sign-off on the placed DEF. `make signoff` builds every stage to GDS and runs
the whole sign-off, then the project's own checks (floorplan, scan and
placed-design checks on the routed DEF, scan shift simulation, reset X
simulation, layout figures with the sign-off extraction) and writes the
hand-off views.

## Hand-off views

`make signoff` ends with `make views`, which writes these to
build/layout/views from the final layout and the sign-off extraction:

| File | Content |
|---|---|
| sitges_trp.gds, sitges_trp.def | final layout |
| sitges_trp.lef | abstract: signal pins on Metal2 and Metal3, supply pins on TopMetal1, Metal1 to TopMetal1 blocked over the die (TopMetal2 is free) |
| sitges_trp.v, sitges_trp_pg.v | final netlist, without and with supply connections |
| sitges_trp_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | timing models, each written with only its corner loaded |
| slow_1p08V_125C.spef, typ_1p20V_25C.spef, fast_1p32V_m40C.spef | parasitics of the sign-off extraction |
| sitges_trp_func.sdc, sitges_trp_scan_shift.sdc | constraints of each mode as applied after the clock tree |
| sitges_trp_pins.txt, sitges_trp_pins.csv | pin order: signal pins by edge and along it, supply straps |
| SHA256SUMS | checksums of the above |

The timing models leave out the input drivers of the constraints, since a
model would count a driving cell into every arc. `make views` then reads
each view back in a fresh session: the abstract and each model in a
chip-level timing session against the routed block at that corner, each
mode's constraints with the hand-off netlist, and the GDS in KLayout; a test
sees each comparison fail on a bad view. The chip team's notes are in
[doc/integration.rst](doc/integration.rst).

Needed on the machine: the sign-off command `signoff`, the IHP SG13G2 PDK
(`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Verilator,
KLayout and Python 3. Synthesis, place and route, four-state simulation and
the equivalence check run on in-house tools, named with their versions and
steps in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the case generator |
| tb/, tests/ | testbench, generated cases, own benches |
| constraints/ | SDC for the `func` and `scan_shift` modes |
| flow/ | floorplan, pins, power grid, scan and placement hooks |
| scripts/ | CI, sign-off and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool rules and scripts |
| runs/ | run table, run records, layout picture |
