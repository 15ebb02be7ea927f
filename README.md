# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, at 7.0 ns, with seven
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs.

![Routed layout, run S1](runs/sitges_trp_routed.png)

The routed layout of run S1: the lower object table along the north edge, the
upper object table and the track table in the south, the calendar in the east
column, the match core and fit pipeline in the middle band.

## Targets

Measured at the commit that adds this table; runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 210 ps | 7.0 ns, setup slack >= 0 | +0.424 ns | S1, sign-off |
| AXI4-Lite clock | 14.0 ns, timed with `clk` | included above | S1 |
| Hold, fast corner | >= 0 | +0.038 ns | S1, sign-off |
| Scan shift, 25 MHz | setup and hold >= 0 | +26.83 ns, +0.083 ns | S1, sign-off |
| Port budgets | 2.8 / 3.2 / 3.5 / 6.3 ns | met; port skew 0.062 ns | S1, sign-off |
| Outline | rectangle 1.6:1 | core 2050.08 x 1281.42 um (1.600) | S1 |
| Starting utilization | 54% | 52.4% (outline derived at depth 8; open) | S1, own script |
| Routing layers | Metal2 to Metal5, TopMetal1 for supply | signal wires on Metal2 to Metal5 only | S1 |
| Static IR drop | <= 3% per rail | 0.11% on VDD and VSS | S1, sign-off |
| Throughput | >= 1000 lower objects per 1000 cycles | 1000 | bench, workload run |
| Match loop | single cycle, slack reported | +0.535 ns, no exception | S1, own script |
| DRC, LVS | clean | clean | S1, sign-off |
| Size | about 31,000 placed cells | 54,732 (missed, see runs/sizing.rst) | S1 |

## Status

The block is **not signed off**. The first whole sign-off from a clean
checkout (run S1, at commit 4533cbb) passed 27 checks, DRC, LVS, gate
simulation, equivalence, timing in both modes at every corner and IR drop
among them, and failed structure, crossings and record. Structure and
crossings were missing entries of the sign-off configuration, added since and
passed on S1's build; the record file is added from S1's figures. Open: a
whole sign-off run on the current commit, the starting utilization (52.4%
against 54%, so the outline is to be derived again at RTL freeze), the size
target, and four mutant survivors without a catching test. The RTL is not
frozen yet. See [runs/signoff-s1.rst](runs/signoff-s1.rst).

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
| SHA256SUMS | checksums of the above |

The timing models leave out the input drivers of the constraints, since a
model would count a driving cell into every arc.

Needed on the machine: the sign-off command `signoff`, the IHP SG13G2 PDK
(`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Verilator,
KLayout and Python 3. Synthesis, place and route, four-state simulation and
the equivalence check run on in-house tools, named with their versions and
steps in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the case generator |
| tb/, tests/ | testbench, generated cases, own benches |
| constraints/ | SDC for the `func` and `scan_shift` modes |
| flow/ | floorplan, pins, power grid, scan and placement hooks |
| scripts/ | CI, sign-off and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool rules and scripts |
| runs/ | run table, run records, layout picture |
