# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, with seven RM_IHPSG13_2P_256x32_c2_bm_bist
two-port SRAMs, in two speed grades from one layout: 142.9 MHz (`clk` 7.0
ns) and 153.8 MHz (`clk` 6.5 ns).

![Routed layout of the base, run S19](runs/sitges_trp_routed.png)

The routed layout of the base in run S19, the release run of 1.8: the lower
object table along the north edge, the upper object table and the track
table in the south, the calendar in the east column, the match core and fit
pipeline in the middle band.

Derivative B is the same function laid out again for a second chip, in a
1.25:1 outline (die 1,806.24 by 1,451.52 um) with its descriptors and
raw-line bus entering from the south, the bus leaving to the north, the
valve port east and AXI4-Lite, clocks and test west.

![Routed layout of derivative B, run S19](runs/sitges_trp_b_routed.png)

The routed layout of derivative B in run S19: each table's two macros
stacked around a shared pin channel, the upper object table in the
south-west, the lower one in the south-east, the track table in the
north-west and the calendar in the north-east, the match core between the
channels' openings, and the raw-line bus in its lane along the east edge.

## Release 1.8

Release 1.8 carries function revision 3 on both layouts, as release 1.7 did
(`PARAM` [15:12] reads 3; the specification's sections "Calendar and valve
drain" and "Revision 3" give the rule, the interface description the host's
view). It lays both out again to bring back two of the project's own
figures that 1.7 missed:

- The base's mean clock arrival is within 50 ps of release 1.2's again
  (design review, row SG-4): `clk` 11.9 ps later at the slow corner and
  8.6 ps at the fast one, `axi_clk` 25.5 and 30.3 ps. Release 1.7's tree
  builder had picked a sg13g2_buf_8 for `clk`'s root, which stood alone on
  the port's trunk above the branch point, one stage more on every path
  (+141.7 ps). The tree settings now name the root's cell and add the
  inverters to the buffers, and the hook after the tree gives each of the
  base's roots delay cells up to release 1.2's arrival where it comes out
  earlier (flow/cts_repair.tcl; `clk` needed none, `axi_clk` 5).
- Every logic cell of B is within 150 um of a free spare of each kind
  (worst 122.8 um, against 150.4 um in 1.7). The legalizations had moved a
  one-row spare group's cells apart; spares now stay where the spare step
  drew them (flow/spares.tcl, flow/scan_stitch.tcl).

The trace, the trials of the tree stage alone (`make clock-tree-trial`,
scripts/clock_tree_top.py) and the layout trials are in
[runs/release-1.8.rst](runs/release-1.8.rst), the release runs in
[runs/signoff-s19.rst](runs/signoff-s19.rst).

The release run is S19: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 5e8c97d with an empty home folder, 82 min 52 s, exit 0. It gave
`SIGNOFF PASS` under all four configurations, every own check passed, and
it wrote their rows of runs/signoff.csv and the checksum lists of both
layouts' 20 views (signoff/base_views.sha256,
signoff/derivative_b_views.sha256). S20, `make signoff` without `--record`
from a clean checkout of a475ac8 (95 min 24 s, exit 0), held the rebuild to
those records: `SIGNOFF PASS` under all four configurations with the record
check 17 of 17 each, both layouts' 20 views equal to their lists, the
gate-level failure test 7 of 7 on both, and the mutant draw with survivors
27 and 97 only. Both runs are in [runs/signoff-s19.rst](runs/signoff-s19.rst).

| Target | Specification | Base, 142.9 MHz (`sitges_trp`) | Base, 153.8 MHz (`sitges_trp_154`) | B, 142.9 MHz (`sitges_trp_b`) | B, 153.8 MHz (`sitges_trp_b_154`) | Source |
|---|---|---|---|---|---|---|
| Function | revision 3, bench bit-exact against the model, `PARAM` [15:12] = 3 | bench 16 of 16; second bench lap, jump, backward, forward, alias, rate, revision | same | same | same | sign-off |
| Throughput | 1000 lower objects per 1000 cycles, any depth | 1000 (52,202 issued in a 52,174-cycle window) | 1000 | 1000 | 1000 | bench |
| Drain jumps | bookings kept but for lines passed over, all cleared when one would lie 512 or more ahead (modulo 2^20) | backward (with the wrapped jump), forward and alias cases pass | same | same | same | second bench |
| Reset near an edge | access whole or not at all | reset spread: no access torn on the final netlist | same netlist | same | same netlist | own check |
| Setup, slow, 5% OCV | >= +0.35 ns at 7.0 ns, >= +0.05 ns at 6.5 ns | +0.684 ns | +0.184 ns | +0.769 ns | +0.269 ns | sign-off |
| Hold, every corner, both modes | >= 0 | +0.071 ns (fast) | +0.071 ns | +0.080 ns | +0.080 ns | sign-off |
| Match loop | single cycle, no exception, >= 0 | +1.060 ns | +0.560 ns | +0.963 ns | +0.463 ns | own script, sign-off extraction |
| Workload power, typical, 13,200 lines | <= 111.7 / 119.5 mW (design review R6-9) | 103.49 mW | 111.44 mW; idle 7.38 mW (own run) | 102.43 mW | 110.31 mW | sign-off |
| Static IR drop at the feed points | <= 1.5% a rail (locked) | 0.139% | 0.149%; 0.154% at twice the pitch | 0.089% | 0.095% | sign-off |
| Outline, pins, macros | base: release 1.2's; B: 1.25:1, die 2,621,793 um2 | equal to release 1.2 (own check) | same layout | B's outline and pins (floorplan check) | same layout | own scripts, sign-off goal |
| Placed logic cells, cell area | <= 54,000 and <= 935,000 um2 (design review SG-2) | 59,577 and 989,545 um2, listed miss | same layout | 60,536 and 1,002,920 um2, listed miss | same layout | `make size`, sign-off |
| Spares | <= 3% of the logic cells, each kind within 150 um | 1,496, 2.59%, worst 130.0 um | same layout | 1,518, 2.57%, worst 122.8 um | same layout | own script |
| Port registers' clock arrival | within 50 ps of release 1.2 (base) | `clk` +11.9 ps slow, +8.6 ps fast; `axi_clk` +25.5 and +30.3 ps | same layout | B's own, in its views | same layout | own script |
| Bus lane of B | only the bus and its cells | \- | \- | passes (22 cells over its edge by less than 5 um) | same layout | floorplan check on the routed DEF |
| Scan | 8 chains, shift passes | 7,309 flops, chains of 1,023 or 1,024, chain 7 on `axi_clk` with 146 | same layout | shift passes, 8 chains | same layout | own script |
| Coverage, mutants | >= 90%, survivors answered | 99.7% lines, 98.6% branches; 29 of 30 and 19 of 20, survivors 27 and 97 answered | same | same | same | sign-off |
| Gate-level with SDF | 0 violations at 6.5 ns, with a width case | 20 of 20 runs; failure test 7 of 7 | same | 20 of 20 runs; 7 of 7 | same | own runs |
| DRC, LVS, antenna | 0, clean | 0, 10 of 10, pass | same | same | same | sign-off |
| Formal equivalence | pass | pass (`equiv`, `rtl`) | pass | pass | pass | sign-off |

Open: one listed miss in signoff/pending. Both layouts have more cells and
cell area than the design review's 54,000 and 935,000 um2 (`placed_cells`).
The tree builder's arrival moves by up to about 100 ps either way with small
changes of the placement or of the cell list (runs/release-1.8.rst), and the
step after the tree only delays: a tree that comes out later than release
1.2's gets no cell, as `clk`'s did here (1.554 ns on the flow's measure
against 1.497 ns), so a later netlist can miss the 50 ps again. The step
aims at the placement estimate, which read `clk` 45 ps later and `axi_clk`
26 ps earlier than the sign-off's extraction of the same layout. The spares
have no metal-only dry run on the new layouts, and the earlier notes stay
open: the gate-level runs give both clock paths one derate, the ECO stage's
output-port pessimism, the gap between the placement estimate and
extraction, and power without glitches. The second bench's wrap case shows
the fault on stale words alone, since no booking after its stop can be ORed
into an old one or refused by it with a mask that differs.
scripts/ir_stacks.py misses a via stack whose Metal1 node lies more than 1
um from its rail's first height, as on S17's worst VDD rail; the rest of
that point's drop was not traced.

CI: `.ci/run` with an empty home on a clean checkout of 040e3cd passed 13
of 13 steps in 15 min 30 s; the commits after it change only records,
documents and a comment in flow/cts_trial.tcl, which no build step reads.

## Earlier releases

Each release's figures are in its release run's record, and its README in
the git history at its commit. The metal fix of release 1.4 (revision 1 on
spare cells of release 1.3's layout, eco/rev1), its checks (`make
metal-fix`, `metal-views`, `metal-masks`, `metal-ports`, `size-metal-fix`,
`gls-metal`) and the revision 2 dry runs by ties alone (`make
eco-dry-run`) are not part of the build since 1.6: their scripts, patches and
configurations (tools/eco_metal.mk, flow/eco_metal.tcl,
scripts/signoff_metal.sh, signoff/sitges_trp_metal_*.toml,
signoff/sitges_trp_b_rev2_154.toml) stay in the tree and run at commit
3ac9ae7.

| Release | Commit | Function | Layouts | Release run |
|---|---|---|---|---|
| 1.7 | 78e5aa3 (records 549f358) | revision 3 | base, derivative B | [S17, S18](runs/signoff-s17.rst) |
| 1.6 | 6c9d280 (records fd41c2a) | revision 2 | base, derivative B | [S15, S16](runs/signoff-s15.rst) |
| 1.5 | 0678e6f (records 3ac9ae7) | revision 1 | base (metal fix of 1.3), derivative B | [S14](runs/signoff-s14.rst), M6 |
| 1.4 | c83a3e2 | revision 1, on spares | base (metal fix of 1.3) | [S12](runs/signoff-s12.rst), M5 |
| 1.3 | 6fd5102 | revision 0 | base, 142.9 and 153.8 MHz | [S11](runs/signoff-s11.rst), M3 |
| 1.2 | 3370000 | revision 0, spares and revision field | base | [S10](runs/signoff-s10.rst), M2 |
| 1.1 | 00ac6a3 | revision 0, clock gates | base | [S9](runs/signoff-s7-s9.rst) |
| 1.0 | 29b9837 | revision 0 | base | [S6](runs/signoff-s6.rst) |

## Running

The test command, which CI runs on every landing, is

    make ci

It checks the reference model and its cases, runs the bench with coverage
and mutants through the sign-off command, synthesizes, places (floorplan,
grid, scan, placement), checks the placed design against the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the early
sign-off on the placed DEF under both grades; then derivative B's
synthesis, placement, floorplan check and early sign-off.

`make signoff` builds the base to GDS, with the ECO stage on the routed
database before the final stage (flow/eco.tcl; it keeps the routed input
when its area recovery ends worse and it made no functional edit), and runs
the whole sign-off under each grade, one after the other, then the
project's own checks: floorplan, scan and placed-design checks on the
routed DEF, the release floorplan against release 1.2, the scan shift
simulation, the reset X simulation, the reset spread check and its failure
test, the gate-level cases with delays and their failure test, layout
figures with the sign-off extraction, clock and reset tree reports, the
idle power run and the IR drop at twice the feed pitch. It writes the
hand-off views, reads them back and holds them to signoff/base_views.sha256.
Derivative B runs beside it from its own synthesis (`make b-synth
b-layout`, then scripts/signoff_b.sh, which `make b-signoff` also runs:
both grades, the floorplan check on B, scan shift, X simulation, reset
spread, gate-level cases, layout figures, spares, clock tree and port
arrival, hand-off views held to signoff/derivative_b_views.sha256). A
failing own check that signoff/pending lists is printed and kept, not
passed; none is listed in this release. With
`SIGNOFF_ARGS=--record` the run writes its figures into runs/signoff.csv
and its views' checksums into both lists, instead of holding them to what
is committed. `make size` gives cells by unit, the cells that the flow
added, by kind, and the spares' reach. `make depths` runs the burst case and
the second bench's rate test at `WINDOW_DEPTH` 6, 8 and 10. Layout stages
are redone when the content of their inputs changes (netlist, constraints,
hooks, their settings, the ECO edits), and then only that stage and those
after it.

## Hand-off views

`make signoff` ends with `make views`, which writes these to
build/layout/views from the final layout and the sign-off extraction:

| File | Content |
|---|---|
| sitges_trp.gds, sitges_trp.def | final layout; the GDS written again without timestamps |
| sitges_trp.lef | abstract: signal pins on Metal2 and Metal3, supply pins on TopMetal1, Metal1 to TopMetal1 blocked over the die (TopMetal2 is free) |
| sitges_trp.v, sitges_trp_pg.v | final netlist, without and with supply connections |
| sitges_trp_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | timing models, each written with only its corner loaded |
| slow_1p08V_125C.spef, typ_1p20V_25C.spef, fast_1p32V_m40C.spef | parasitics of the sign-off extraction, with a blank `*DATE` |
| sitges_trp_func_143.sdc, sitges_trp_func_154.sdc, sitges_trp_scan_shift_143.sdc, sitges_trp_scan_shift_154.sdc | constraints of each mode at each speed grade, as applied after the clock tree |
| sitges_trp_pins.txt, sitges_trp_pins.csv | pin order: signal pins by edge and along it, supply straps |
| SHA256SUMS | checksums of the above |

The timing models leave out the input drivers of the constraints, since a
model would count a driving cell into every arc. `make views` then reads
each view back in a fresh session: the abstract and each model in a
chip-level timing session against the routed block at that corner, each
mode's constraints with the hand-off netlist, and the GDS in KLayout, where
each layer's XOR against the GDS that sign-off read must be empty; a test
sees each comparison fail on a bad view. Without the build time in the GDS
and the extractions, a rebuild of the same layout repeats every checksum.
Derivative B's views are written the same way into build/b/views. The chip
team's notes are in [doc/integration.rst](doc/integration.rst).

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
| tb/, tests/ | locked testbench and its patch for this function (tests/bench.patch), generated cases, own benches |
| eco/ | release 1.4's metal fix (revision 1 on spares), outside the build since 1.6 |
| constraints/ | SDC for the `func` and `scan_shift` modes |
| flow/ | floorplan, pins, power grid, scan and placement hooks; derivative B's settings, floorplan and pins (`*_b*`) |
| scripts/ | CI, sign-off and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool rules and scripts |
| runs/ | run table, run records, layout picture |
