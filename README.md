# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, at 7.0 ns, with seven
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs.

![Routed layout, run L13](runs/sitges_trp_routed.png)

The routed layout of run L13: the lower object table along the north edge, the
upper object table and the track table in the south, the calendar in the east
column, the match core and fit pipeline in the middle band.

## Targets

Measured at the commit that adds this table; runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 210 ps | 7.0 ns, setup slack >= 0 | +0.353 ns | L13, sign-off extraction |
| AXI4-Lite clock | 14.0 ns, timed with `clk` | included above | L13 |
| Hold, fast corner | >= 0 | -0.012 ns, 1 of 14,339 endpoints (open) | L13 |
| Scan shift, 25 MHz | setup and hold >= 0 | +26.86 ns, +0.088 ns | L13 |
| Port budgets | 2.8 / 3.2 / 3.5 / 6.3 ns | in the SDC through mean arrival, met | L13, early sign-off in CI |
| Outline | rectangle 1.6:1 | core 2050.08 x 1281.42 um (1.600) | L13 |
| Starting utilization | 54% | 54.0% at the depth-8 derivation; about 52% at depth 6 (open) | flow/config.mk |
| Routing layers | Metal2 to Metal5, TopMetal1 for supply | signal wires on Metal2 to Metal5 only | L13 |
| Static IR drop | <= 3% per rail | not measured yet | \- |
| Throughput | >= 1000 lower objects per 1000 cycles | 1000 | bench, workload run |
| Match loop | single cycle, slack reported | +0.834 ns at placement, no exception | L13 |
| Size | about 31,000 placed cells | 54,806 (missed, see runs/sizing.rst) | L13 |

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow
to GDS are in place; the bench passes on the RTL, the layout routes with no
router violation, and the partial sign-off of L13 passes placement, grid,
antenna, macros, electrical, clocks and routing. Open: one hold path at the
fast corner (11.6 ps), the size target, the starting utilization after the
depth change, IR drop, and the whole sign-off run with DRC, LVS, gate
simulation, equivalence, crossings and power; see runs/ for each. The RTL is
not frozen yet.

## Running

The test command, which CI runs on every landing, is

    make ci

It checks the reference model and its cases, runs the bench with mutants
through the sign-off command, synthesizes, places (floorplan, grid, scan,
placement), checks the placed design against the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the
placed DEF. `make signoff` builds every stage to GDS and runs the whole
sign-off and the project's own checks (scan shift simulation, reset X
simulation, layout figures).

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
