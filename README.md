# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, with seven RM_IHPSG13_2P_256x32_c2_bm_bist
two-port SRAMs, in two speed grades from one layout: 142.9 MHz (`clk` 7.0
ns) and 153.8 MHz (`clk` 6.5 ns).

![Routed layout of the base, run S15](runs/sitges_trp_routed.png)

The routed layout of the base in run S15, the release run of 1.6: the lower
object table along the north edge, the upper object table and the track
table in the south, the calendar in the east column, the match core and fit
pipeline in the middle band.

Derivative B is the same function laid out again for a second chip, in a
1.25:1 outline (die 1,806.24 by 1,451.52 um) with its descriptors and
raw-line bus entering from the south, the bus leaving to the north, the
valve port east and AXI4-Lite, clocks and test west.

![Routed layout of derivative B, run S15](runs/sitges_trp_b_routed.png)

The routed layout of derivative B in run S15: each table's two macros
stacked around a shared pin channel, the upper object table in the
south-west, the lower one in the south-east, the track table in the
north-west and the calendar in the north-east, the match core between the
channels' openings, and the raw-line bus in its lane along the east edge.

## Release 1.6

Release 1.6 carries function revision 2 on both layouts (`PARAM` [15:12]
reads 2). Revision 2 mends three faults of revision 1:

* the window's prefetch queue has eight entries, so that the block issues
  one lower object a cycle at every depth (revision 1 issued 997.7 per 1000
  cycles at depth 6 and 994.4 at depth 10 in dense traffic, with a backlog
  that grew without bound);
* a drain jump keeps every booking except those for the lines that a
  forward jump passes over, and the calendar clears those in the cycle
  after the jump (revision 1 cleared every booking at a backward jump, and
  at a forward jump that left 255 lines or more to walk);
* the toggle handshake flips no toggle in the edge at which its payload
  loads, so that an asynchronous reset that reaches some flops before an
  edge cannot apply a torn access (revision 1 applied torn writes and
  answered OKAY with torn words, 29 in 800 trials of the reset spread
  check).

Revision 1's width rule (`MIN_WIDTH`) is now in the sources, so both layouts
are synthesized from rtl/ in full: the base in the outline, pins and macro
positions that every release since 1.2 has kept (`sitges_trp`,
`sitges_trp_154`) and derivative B in its own (`sitges_trp_b`,
`sitges_trp_b_154`). The bench is the locked bench with
tests/bench.patch (`make bench-source`), whose workload is now 13,200 camera
lines long, so that the throughput window reaches 50,000 cycles. The
specification's sections "The window", "Booking", "Calendar and valve
drain", "Resets" and "Revision 2" give the rules, the interface description
the host's view, and the design review's section "Revision 2" the review
of the change. The run record is [runs/release-1.6.rst](runs/release-1.6.rst)
with the release runs in [runs/signoff-s15.rst](runs/signoff-s15.rst).

The release run is S15: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 4fa535e with an empty home folder, 84 min 1 s. It gave `SIGNOFF
PASS` under all four configurations, `sitges_trp`, `sitges_trp_154`,
`sitges_trp_b` and `sitges_trp_b_154`, and wrote their rows of
runs/signoff.csv and the checksum lists of both layouts' 20 views
(signoff/base_views.sha256, signoff/derivative_b_views.sha256). Four of
the project's own checks failed in it: two are listed misses (below), and
the gate-level failure test's setup item, on both layouts, was mended after
the run (db718ec). S16, `make signoff` without `--record` from a clean
checkout of 6c9d280 (89 min 43 s, exit 0), held the rebuild to those
records: `SIGNOFF PASS` under all four configurations with the record check
17 of 17 each, both layouts' 20 views equal to their lists, the gate-level
failure test 7 of 7, the mutant draw 29 of 30 and 19 of 20 with the second
bench's added cases, and the two listed misses failing as listed. Both runs
are in [runs/signoff-s15.rst](runs/signoff-s15.rst).

| Target | Specification | Base, 142.9 MHz (`sitges_trp`) | Base, 153.8 MHz (`sitges_trp_154`) | B, 142.9 MHz (`sitges_trp_b`) | B, 153.8 MHz (`sitges_trp_b_154`) | Source |
|---|---|---|---|---|---|---|
| Function | revision 2, bench bit-exact against the model, `PARAM` [15:12] = 2 | bench 16 of 16; second bench lap, jump, backward, forward, alias, rate, revision | same | same | same | sign-off |
| Throughput | 1000 lower objects per 1000 cycles, any depth | 1000 (52,202 issued in a 52,174-cycle window); rate test 1000.0 at depths 6 and 10 | 1000 | 1000 | 1000 | bench, `make depths` |
| Drain jumps | bookings kept but for lines passed over | backward, forward and alias cases pass (revision 1 failed each) | same | same | same | second bench |
| Reset near an edge | access whole or not at all | reset spread: 0 of 800 trials torn on the final netlist (revision 1: 29) | same netlist | 0 of 800 | same netlist | own check |
| Setup, slow, 5% OCV | >= +0.35 ns at 7.0 ns, >= +0.05 ns at 6.5 ns | +0.723 ns | +0.223 ns | +0.681 ns | +0.181 ns | sign-off |
| Hold, every corner, both modes | >= 0 | +0.069 ns (fast) | +0.069 ns | +0.068 ns | +0.068 ns | sign-off |
| Match loop | single cycle, no exception, >= 0 | +1.002 ns | +0.502 ns | +0.990 ns | +0.490 ns | own script, sign-off extraction |
| Workload power, typical, 13,200 lines | <= 111.7 / 119.5 mW (design review R6-9) | 104.80 mW | 112.86 mW; idle 7.22 mW (own run) | 103.23 mW | 111.17 mW | sign-off |
| Static IR drop at the feed points | <= 1.5% a rail (locked) | 0.127% | 0.136%; 0.145% at twice the pitch | 0.122% | 0.131% | sign-off |
| Outline, pins, macros | base: release 1.2's; B: 1.25:1, die 2,621,793 um2 | equal to release 1.2 (own check) | same layout | B's outline and pins (floorplan check) | same layout | own scripts, sign-off goal |
| Starting utilization | 54 +- 3% | 56.18% | same | 56.15% | same | floorplan check |
| Placed logic cells, cell area | <= 54,000 and <= 935,000 um2 (design review SG-2) | 60,947 and 1,002,915 um2, listed miss | same layout | 59,892 and 994,957 um2, listed miss | same layout | `make size`, sign-off |
| Spares | <= 3% of the logic cells, each kind within 150 um | 1,452, 2.38%, worst 135.8 um | same layout | 1,518, 2.53%, worst 135.5 um | same layout | own script |
| Port registers' clock arrival | within 50 ps of release 1.2 (base) | `clk` +50.8 ps slow, +22.0 ps fast; listed miss | same layout | B's own, in its views | same layout | own script |
| Bus lane of B | only the bus and its cells | \- | \- | one calendar flop inside, listed miss | same layout | floorplan check on the routed DEF |
| Scan | 8 chains, shift passes | 7,309 flops, chains of 1,023 or 1,024, chain 7 on `axi_clk` with 146 | same layout | shift passes, 8 chains | same layout | own script |
| Coverage, mutants | >= 90%, survivors answered | 99.7% lines, 98.6% branches; 29 of 30 and 19 of 20 with the added cases (M7), survivors 27 and 97 answered | same | same | same | sign-off |
| Gate-level with SDF | 0 violations at 6.5 ns, with a width case | 20 of 20 runs | same | 20 of 20 runs | same | own runs |
| DRC, LVS, antenna | 0, clean | 0, 10 of 10, pass | same | same | same | sign-off |
| Formal equivalence | pass | pass (`equiv`, `rtl`) | pass | pass | pass | sign-off |

Open: three listed misses in signoff/pending. The base's port registers
see `clk` 50.8 ps later than release 1.2's at the slow corner, over the
50 ps limit (`port_arrival`); one calendar flop of B stands inside the bus
lane (`lane_b`); and both layouts have more cells and cell area than the
design review's 54,000 and 935,000 um2, since revision 2 adds about 4,800
synthesized cells (`placed_cells`). The release 1.5 miss of B's spare share
is gone with B's new layout (2.53%). The spares have no metal-only dry run
on the new layouts, and the earlier notes stay open: the gate-level runs
give both clock paths one derate, the ECO stage's output-port pessimism,
the gap between the placement estimate and extraction, and power without
glitches.

CI: `.ci/run` with an empty home on a clean checkout of 8fc2d80 (the code of
S16 with the design description's bench time) passed 13 of 13 steps in
15 min 35 s, beside S16; the commits after it change only records and
documents.

## Earlier releases

Each release's figures are in its release run's record, and its README in
the git history at its commit. The metal fix of release 1.4 (revision 1 on
spare cells of release 1.3's layout, eco/rev1), its checks (`make
metal-fix`, `metal-views`, `metal-masks`, `metal-ports`, `size-metal-fix`,
`gls-metal`) and the revision 2 dry runs by ties alone (`make
eco-dry-run`) are not part of the build of 1.6: their scripts, patches and
configurations (tools/eco_metal.mk, flow/eco_metal.tcl,
scripts/signoff_metal.sh, signoff/sitges_trp_metal_*.toml,
signoff/sitges_trp_b_rev2_154.toml) stay in the tree and run at commit
3ac9ae7.

| Release | Commit | Function | Layouts | Release run |
|---|---|---|---|---|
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
failing own check that signoff/pending lists (`port_arrival`, `lane_b`) is
printed and kept, not passed. With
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
