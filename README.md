# Sitges-TRP

Sitges-TRP is the free-fall trajectory predictor of an optical chute sorter's
vision ASIC. It pairs every object seen by the lower line-scan camera row with
the upper-row object it fell from, fits the fall, predicts the line, position
and width at which the object crosses the ejector bar, and books valve pulses
in a calendar that the valve driver drains line by line. It is one flat IHP
SG13G2 block, `sitges_trp`, with seven RM_IHPSG13_2P_256x32_c2_bm_bist
two-port SRAMs, in two speed grades from one layout: 142.9 MHz (`clk` 7.0
ns) and 153.8 MHz (`clk` 6.5 ns).

![Routed layout, run S11](runs/sitges_trp_routed.png)

The routed layout of run S11, the release run of 1.3: the lower object table along
the north edge, the upper object table and the track table in the south, the
calendar in the east column, the match core and fit pipeline in the middle
band.

Derivative B (release 1.5) is revision 1's function laid out again for a
second chip, in a 1.25:1 outline (die 1,806.24 by 1,451.52 um) with its
descriptors and raw-line bus entering from the south, the bus leaving to the
north, the valve port east and AXI4-Lite, clocks and test west.

![Routed layout of derivative B, run BL1](runs/sitges_trp_b_routed.png)

The routed layout of derivative B (run BL1): each table's two macros stacked
around a shared pin channel, the upper object table in the south-west, the
lower one in the south-east, the track table in the north-west and the
calendar in the north-east, the match core between the channels' openings,
and the raw-line bus in its lane along the east edge.

## Release 1.5

Release 1.5 adds derivative B: revision 1's function, synthesized in full
from the revision 1 copy of the sources (`make b-synth`, the netlist that
revision 1's proof uses, 45,166 cells), laid out in the second chip's
1.25:1 outline and signed off at both grades as `sitges_trp_b` (142.9 MHz)
and `sitges_trp_b_154` (153.8 MHz), one layout closed at 6.5 ns. The
released floorplan and pin scripts stay as they are; B has its own
(flow/floorplan_b.tcl, flow/io_b.tcl, flow/floorplan_b_slots.tcl) on its own
settings (flow/config_b.mk), and every other flow script is shared. `make
b-layout` builds B, `make b-signoff` signs it off and runs its own checks
and views, and `make signoff` now builds B beside the base and revision 1
(log in build/b/signoff.log). `make eco-dry-run` adds a revision 2 dry run
on B at 6.5 ns under a `[frozen]` table. Revision 1's hand-off views are now
held to a committed list too (signoff/revision_1_views.sha256, `make
metal-views-check`).

The stacked arrangement was kept after a comparison with the released rows
at placement (runs BP1 to BP3: no global-route overflow against 1,114, the
match loop +0.350 against +0.206 ns at 6.5 ns). BL1 is B's layout, BS1
its sign-off and BM2 its revision 2 dry run, all in a working copy and in
[runs/derivative-b.rst](runs/derivative-b.rst).

The release run is S14: `make signoff` from a clean checkout of 0678e6f
with an empty home folder, 159 min 6 s, exit 0
([runs/signoff-s14.rst](runs/signoff-s14.rst)). It gave `SIGNOFF PASS`
under all six configurations, `sitges_trp`, `sitges_trp_154`,
`sitges_trp_metal_fix`, `sitges_trp_metal_fix_154`, `sitges_trp_b` and
`sitges_trp_b_154`, each with its record check against the committed rows;
the base's, revision 1's and B's 20 views each equal their committed list,
and every figure of B equals BS1's. M6, `make eco-dry-run` in the same
checkout after it (71 min 52 s, exit 0), gave `SIGNOFF PASS` under
`sitges_trp_metal_rev2`, `sitges_trp_metal_rev2_154` and
`sitges_trp_b_rev2_154`, each with 0 cells changed and 2 nets rerouted. The first release run, S13 on 07c453c
([runs/signoff-s13.rst](runs/signoff-s13.rst)), had failed on B's bench
alone, which read the metal fix's copy of the cases; B's copy now passes
its own cases to its bench.

The work, by commit: B's tool rules (e3badc8, d726fac, 16700b2), revision
1's view list and the traced port arcs (620e0b7), B's scripts, checks,
configurations and CI steps (078510e), the hold-cell report (d4a5787), B's
view list (a458b9e), the bench cases of B's copy (526726a, ba51e6f), and
the records and documents (07c453c, 8d0e1b2, and the records of S14 and M6
after 0678e6f).

| Target of B | Specification | 142.9 MHz (`sitges_trp_b`, S14) | 153.8 MHz (`sitges_trp_b_154`, S14) | Source |
|---|---|---|---|---|
| Function | revision 1's RTL unchanged, bench bit-exact, `PARAM` [15:12] = 1 | bench 16 of 16, extra bench with `+test=revision` expecting 1 | same | sign-off |
| Formal equivalence, B's netlist against revision 1's RTL | pass | pass (`equiv`, `rtl`) | pass | sign-off |
| Outline | 1.25:1, core 3,721 x 378, die 2,621,793 um2 | 1.250:1, die 2,621,793 um2, under the locked goal | same layout | sign-off, floorplan check |
| Starting utilization | 54 +- 3% | 53.85% | same | floorplan check |
| Pins | south, north, east, west as specified; bus pins packed | every port on its edge, `raw_in` and `raw_out` at 0.96 um in the lane, own pin order | same | floorplan check, pin order |
| Setup, slow, func | >= +0.35 ns at 7.0 ns, >= +0.05 ns at 6.5 ns | +0.810 ns | +0.310 ns | sign-off |
| Hold, every corner, both modes | >= 0 | +0.090 ns (fast) | +0.090 ns | sign-off |
| Match loop | single cycle, no exception, >= 0 | +0.997 ns | +0.497 ns | own script, sign-off extraction |
| Workload power, typical, `MIN_WIDTH` 0 | <= 43.0 / 46.0 mW | 40.00 mW | 43.08 mW | sign-off |
| Static IR drop at the feed points | <= 1.5% a rail | 0.099% | 0.107% | sign-off |
| Placed cells | reported against the base, under the locked ceiling | 53,911 placed; 52,338 logic cells with the spares apart (base 53,635) | same layout | sign-off, `make size` |
| Spares | the base's kinds, about its count, each kind within 150 um | 1,573 (143 groups); worst 132.8 um; 3.01% of the logic cells, over the 3% ceiling by 3 cells, listed miss (trial BL2 at 2.53%, not signed off) | same layout | own script |
| Scan | 8 chains, `axi_clk` flops on chain 7, shift passes | chains 0 to 6 978 or 979 flops, chain 7 145, all 6,993; shift passes | same layout | own scripts |
| Coverage, mutants | >= 90%, survivors answered | 99.7% lines, 98.5% branches; 28 of 30 and 19 of 20, survivors 7, 32, 97 as in revision 1 | same | sign-off |
| Gate-level with SDF | 0 violations at 6.5 ns, slow, fast, derated, a width case | \- | 20 of 20 runs, 0 violations, traces equal to zero delay, `MIN_WIDTH` 40 | own runs |
| DRC, LVS, antenna | 0, 10 of 10, 0 | 0, 10 of 10, pass | same | sign-off |
| Revision-only dry run on B | SIGNOFF PASS under `[frozen]` at 6.5 ns, 0 cells changed | \- | SIGNOFF PASS under `sitges_trp_b_rev2_154`, revision 2, 0 cells changed, 2 nets rerouted (M6; BM2 before it) | sign-off |
| Released levels | rebuilt by `make signoff`, views equal to their lists, SIGNOFF PASS | S14: SIGNOFF PASS under `sitges_trp` and `sitges_trp_metal_fix`; base, revision 1 and B each 20 of 20 views equal to their list | SIGNOFF PASS under `sitges_trp_154` and `sitges_trp_metal_fix_154` | sign-off, own script (S14) |
| Throughput | 1000 per kcycle | 1000 | 1000 | bench |

CI: `.ci/run` with an empty home on a clean checkout of 3ac9ae7 (the
release run's code, 0678e6f, with the records of S14 and M6) passed 14 of
14 steps, B's synthesis, placement, floorplan check and early sign-off
among them, in 10 min 41 s; the commit after it changes only this line.

Open: the spare share of B, 3.01% of its placed logic cells against the
specification's 3% (listed in signoff/pending as `spare_share_b`); the trial
BL2 with the spare lattice aimed at 128 um instead of 120 um gave 2.53%
with every logic cell within 140.8 um of each kind, but it changes B's
layout and was not signed off (runs/derivative-b.rst, section "Spare share
(BL2)"). The two listed misses of revision 1 (`metal_ports`,
`spare_reach_metal_fix`) stay open.

## Targets

Revision 1 (release 1.4) adds a minimum projected width for ejection
(`MIN_WIDTH`) as a metal-only fix of release 1.3's layout, built from spare
cells. The figures below are from run S12, the release run of 1.4: `make
signoff` from a clean checkout of c83a3e2 with an empty home folder, which
rebuilt release 1.3's layout (`SIGNOFF PASS` under `sitges_trp` and
`sitges_trp_154`, all 20 hand-off views equal to release 1.3's checksums)
and signed revision 1 off on it as `sitges_trp_metal_fix` (142.9 MHz) and
`sitges_trp_metal_fix_154` (153.8 MHz), each with `SIGNOFF PASS`; and from
the dry run M5 of revision 2 after it. S12 repeats run F2, made earlier from
S11's copied build, to every figure and to every view's checksum, so the
figures that F2 took from its extraction stand for it. Two of the project's
own checks of the fix fail and are listed in signoff/pending. The records
are [runs/signoff-s12.rst](runs/signoff-s12.rst) and
[runs/metal-fix-f2.rst](runs/metal-fix-f2.rst).

| Target | Specification | 142.9 MHz (`sitges_trp_metal_fix`) | 153.8 MHz (`sitges_trp_metal_fix_154`) | Source |
|---|---|---|---|---|
| Function | revision 1: `MIN_WIDTH` at 0x06C, eject only when `wb >= 16 * min_width`; `PARAM` [15:12] = 1 | bench bit-exact against the model, 12 runs and the extra bench; released bench unchanged | same | sign-off (S12) |
| Formal equivalence, fixed netlist against revision 1 | pass | pass (`equiv`, `rtl`); the patched netlist was also proved before routing | pass | sign-off, `make metal-eq` |
| Frozen | no cell added, removed, moved or resized; base layers, pins, pin order, outline, TopVia1 to TopMetal2 | 0, 0, 0, 0; frozen check passed | same | sign-off |
| Core clock, slow corner, 5% OCV | setup >= +0.35 ns at 7.0 ns, >= +0.05 ns at 6.5 ns | +0.742 ns | +0.242 ns | sign-off |
| Hold, every corner, both modes | >= 0 | +0.077 ns (fast) | +0.077 ns | sign-off |
| Match loop | single cycle, no exception, >= 0 | +0.954 ns | +0.454 ns | own script, sign-off extraction |
| Width compare and eject decision | slack reported | compare +0.922 ns, decision +3.250 ns | compare +0.422 ns, decision +2.750 ns | F2's extraction, byte-equal to S12's |
| Workload power, typical, `min_width` 0 | <= 43.0 / 46.0 mW | 41.17 mW | 44.33 mW | sign-off |
| Static IR drop at the feed points | <= 1.5% a rail | 0.137% | 0.147% | sign-off |
| Masks changed | listed, no base layer | Via1 to Via4, Metal2 to Metal5; Metal1 and every base layer equal | same layout | `make metal-masks` |
| Spares used | by kind, with the map | 91 (10 flops, 18 MUX2, 12 NAND2, 12 OAI21, 11 INV, 10 NOR2, 8 XOR2, 6 BUF, 4 AOI21), eco/rev1/spares.csv | same | committed list |
| Spares left | within 150 um of each kind, or listed | 1,328 free; 6,956 logic cells beyond 150 um of some kind, listed (`make size-metal-fix`) | same | own script, listed miss |
| Scan | every new flop on a chain, shift passes | chain 4 985 flops, chain 6 979, all 10 new flops on chains, shift passes | same | own script |
| Coverage of the fix's bench | >= 90%, every new line and branch | 99.7% lines, 98.5% branches, none uncovered in the patch | same | sign-off |
| Mutants of the fix's draw | survivors answered | 28 of 30 and 19 of 20; survivors 7, 32, 97 (release 1.3's 8, 33, 96) | same | sign-off |
| Gate-level with SDF | 0 violations at 6.5 ns, with a width case | \- | 20 of 20 runs, 0 violations, traces equal to zero delay, `MIN_WIDTH` 40 | own runs |
| Port arcs against release 1.3's Liberty | reported | functional ports within 3.7 ps; `s_axi_rdata` up to +40.7 ps, `scan_out[7]` +240.6 ps | same layout | own script, listed miss at 10 ps; causes traced to the fix's own loads and wires (F2 record) |
| Revision 2 dry run | SIGNOFF PASS under `[frozen]` | SIGNOFF PASS, 0 cells changed, 2 nets rerouted | SIGNOFF PASS | sign-off (M5) |
| Base layout | rebuilt by `make signoff`, views equal to S11's, SIGNOFF PASS under both grades | SIGNOFF PASS `sitges_trp`; 20 of 20 views equal to release 1.3's list | SIGNOFF PASS `sitges_trp_154` | sign-off, own script (S12) |
| Throughput | 1000 per kcycle | 1000 | 1000 | bench |

## Release 1.4

Release 1.4 is revision 1, made on the metal layers alone. The released
RTL, model, bench and flow scripts stay as in release 1.3, so that `make`
rebuilds its database; `make release-views-check` holds the rebuilt views to
release 1.3's committed checksums (signoff/release_1.3_views.sha256) before
the fix starts. Revision 1's RTL, model and bench changes are patches in
eco/rev1, applied by `make metal-source` to a copy, which is synthesized with
the frozen settings. The fix's gates are written for the nine spare kinds in
eco/rev1/logic.txt and each is taken by the spare that the committed list
eco/rev1/spares.csv names; the patch, the proof, `make size`, the reach count
and the chain checks read that list. `make metal-fix` patches, times the plan
before routing, proves the patched netlist against the revision 1 RTL and
routes the changed nets; `make metal-signoff` signs both grades off, and
`make signoff` now runs all of it after the base. `make eco-dry-run` raises
the revision from 1 to 2 on the fixed layout, with ties alone.

Its release run is S12 (`make signoff` from a clean checkout of c83a3e2,
159 min 15 s, `SIGNOFF PASS` under all four configurations) and its dry run
M5 (`make eco-dry-run` after it, 73 min 36 s, `SIGNOFF PASS` under both
grades), both in [runs/signoff-s12.rst](runs/signoff-s12.rst). The table
under Targets gives every target of the release against its figure from
these runs.

The work, by commit: repeatable hand-off views and release 1.3's checksums,
with the class report's loop row as specified (cfc7822, c562488); the fix on
spares (17e7bc2, 4726cef), the used-spare list in size, reach and chain
checks (3b22672); the register leaves and chain joins of the final map
(85f120f); the checks of the fixed layout (70cf875); documents (cee6277). The
trials W1 to W7, the sign-off F2 and the dry run M4 are in
[runs/metal-fix-f2.rst](runs/metal-fix-f2.rst).

Open: the two listed misses (port arcs over 10 ps, spare reach around the
register file and stage 9), both in signoff/pending.

CI: `.ci/run` with an empty home on a clean checkout of d657dfb (the release
run's code, c83a3e2, with its records) passed 10 of 10 steps, the revision 1
bench among them, in 8 min 32 s; the commit after it changes only this line.

## Release 1.3 targets

Measured in run S11, the release run of 1.3 (`make signoff` from a clean
checkout of the release commit 6fd5102, with the RTL frozen at 0ef0c4a),
which signs the one layout off under both grades: `sitges_trp` (142.9 MHz)
and `sitges_trp_154` (153.8 MHz). Runs are described in
[runs/runs.rst](runs/runs.rst) and S11 in
[runs/signoff-s11.rst](runs/signoff-s11.rst). Earlier releases' figures
are in their own sections below.

| Target | Specification | 142.9 MHz (`sitges_trp`) | 153.8 MHz (`sitges_trp_154`) | Source |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 210 ps | 7.0 / 6.5 ns, setup slack >= 0 | +0.742 ns (typical +1.886, fast +2.474) | +0.242 ns (typical +1.386, fast +1.974) | sign-off |
| AXI4-Lite clock | 14.0 / 13.0 ns, timed with `clk` | included above | included above | sign-off |
| Hold, fast corner | >= 0 | +0.077 ns (typical +0.145, slow +0.243) | same | sign-off |
| Scan shift, 25 MHz | setup and hold >= 0 | setup +27.023 ns, hold +0.077 ns (fast) | same | sign-off |
| Port budgets | 2.8 / 3.2 / 3.5 / 6.3 ns outside the block | met; port skew 0.077 ns | met | sign-off |
| Clock trees | fanout <= 8, balanced, port registers near their mean | skew 0.191 ns, latency 1.532 ns; `clk` minus `axi_clk` at the port registers -0.029 ns | same | sign-off, own script |
| Port registers' mean clock arrival | within 50 ps of release 1.2's | `clk` 1.497 ns slow, 0.646 ns fast (+0.4 and -1.0 ps); `axi_clk` 1.532 and 0.625 ns (-21.1 and -23.5 ps) | same | sign-off, own script |
| Outline | rectangle 1.6:1, die area at most 2,622,425 um2 (frozen) | core 2020.32 x 1262.52 um (1.600), die 2040.48 x 1285.20 um = 2,622,425 um2; pins, pin order and macros equal to release 1.2's | same | sign-off goal, own script |
| Starting utilization | 54% | 53.82% | same | own script |
| Routing layers | Metal2 to Metal5, TopMetal1 for supply | signal wires on Metal2 to Metal5 only | same | sign-off |
| Static IR drop | <= 3% per rail; the block's share 1.5% (locked) | 0.101% VDD, 0.136% VSS, fed at the chip's TopMetal2 crossings | 0.109% VDD, 0.147% VSS; 0.110% and 0.149% at twice the feed pitch | sign-off |
| Throughput | >= 1000 lower objects per 1000 cycles | 1000 | 1000 | bench, workload run |
| Match loop | single cycle, slack reported | +0.958 ns, no exception | +0.458 ns, no exception | own script, sign-off extraction |
| DRC, LVS | clean | 0 markers (862 rules); LVS 10 of 10 | same | sign-off |
| Coverage | >= 90% lines and branches | 99.7% lines, 98.5% branches | same | sign-off |
| Power | estimate; release caps 43.0 / 46.0 mW | 41.11 mW workload (typical) | 44.26 mW workload; 6.74 mW idle (own run) | sign-off, own run |
| Size | about 31,000 placed cells (an estimate) | 44,962 synthesized, 53,635 placed logic cells and 1,419 spares; the specification's section "Block size" replaces the estimate | same layout | sign-off, own scripts |

## Release 1.3

Release 1.3 is commit 6fd5102, which adds the 153.8 MHz speed grade
(`clk` 6.5 ns, `axi_clk` 13.0 ns, port delays outside the block unchanged)
on release 1.2's outline, pins, pin order and macro positions. One layout
is closed at 6.5 ns and signed off under both grades. Its release run is S11
(`make signoff` from a clean checkout, 76 min 5 s, `SIGNOFF PASS` under
`sitges_trp` and under `sitges_trp_154`, recorded in
[runs/signoff-s11.rst](runs/signoff-s11.rst)), and its metal-only dry run
M3 (`make eco-dry-run` after it) passed the frozen check under both grades.
The RTL is unchanged, frozen at 0ef0c4a; the match loop stays single-cycle.

The work, by commit: constraints by mode and grade (`TRP_GRADE` 143 or 154)
with configurations signoff/sitges_trp_154.toml and
signoff/sitges_trp_metal_fix_154.toml (c8f57b8, 23e0dc3); the locked 1.5%
IR share in both limits files, which replaces the project's own share check
and its 'tool:' row (c8f57b8); synthesis keeps the netlist mapped for 7.0
ns, since mapped for 6.5 ns it came out 0.31 ns slower (4c6d974); the clock
port net split over eight loads, which the tree builder left at 19 on
`axi_clk` at 6.5 ns (8583541); constraint views for each mode and grade
(b208e03); the port registers' arrival against release 1.2's (978e8e3);
the release floorplan check against release 1.2 (c8f57b8); gate-level runs
at 6.5 ns with derated views (a1842b7); and the ECO stage timing each
corner in a mode of its own (665f100). The flow's placement, clock tree and
ECO repairs closed every class at 6.5 ns from the netlist of 1.2, without
useful skew and without an RTL change.

| Figure | S10 (1.2) | Target of 1.3 | Measured | Run |
|---|---|---|---|---|
| Setup, slow, func, at 6.5 ns (`sitges_trp_154`) | -0.130 ns, 81 endpoints (T0) | at least +0.05 ns | +0.242 ns (typical +1.386, fast +1.974) | S11 |
| Setup, slow, func, at 7.0 ns (`sitges_trp`) | +0.370 ns | at least +0.35 ns | +0.742 ns (typical +1.886, fast +2.474) | S11 |
| Hold, every corner, both modes | +0.083 ns (fast) | at least 0 | +0.077 ns (func and scan_shift, fast), both grades | S11 |
| Match loop at 6.5 ns | -0.071 ns at 6.5 ns (T0); +0.429 ns at 7.0 ns | single cycle, no exception, slack at least 0 | +0.458 ns, no exception | S11 |
| Workload power, typical, sign-off, 6.5 ns | 44.1 mW (S10's scaled) | at most 46.0 mW | 44.26 mW | S11 |
| Workload power, typical, sign-off, 7.0 ns | 40.96 mW | at most 43.0 mW | 41.11 mW | S11 |
| Idle power, own run, 6.5 ns | 6.30 mW at 7.0 ns | reported, with S10's | 6.74 mW in the router's session and 9.20 mW in OpenROAD's (S10: 6.30 and 8.58 mW at 7.0 ns) | S11 |
| Placed logic cells, spares apart | 52,115 | at most 54,000 | 53,635 | S11 |
| Cell area, spares in | 902,194 um2 | at most 935,000 um2 | 916,321 um2 (897,596 um2 without the spares) | S11 |
| Spares | 1,430, 2.74%, reach 131.9 um | at most 3%; every logic cell within 150 um of a spare of every kind | 1,419 in 129 groups, 2.65% of the placed logic cells; worst reach 134.9 um (NOR2) | S11 |
| Port registers' mean clock arrival (`clock_arrival_clk_func_*`) | 1.497 ns slow, 0.647 ns fast | within 50 ps of S10's | 1.497 ns slow (+0.4 ps), 0.646 ns fast (-1.0 ps); `axi_clk` 21 to 24 ps earlier | S11 |
| IR drop at the feed points | 0.137% / 0.130% | at most 1.5% a rail (locked), under both grades | 0.109% VDD, 0.147% VSS at 6.5 ns; 0.101% and 0.136% at 7.0 ns; 0.110% and 0.149% at 200 um (6.5 ns) | S11 |
| Die area, pins, pin order, macro positions | 1.2's | unchanged (own check) | unchanged: die 2,622,425 um2, 494 pins, 492 in order, 7 macros (scripts/release_floorplan.py) | S11 |
| Throughput | 1000 per kcycle | 1000 per kcycle (locked goal) | 1000 | S11 |
| Metal-fix dry run on the 1.3 database | M2: PASS under `[frozen]` | SIGNOFF PASS under `[frozen]` at both grades; 0 cells added, removed, moved or resized | SIGNOFF PASS under both grades, 30 checks each with frozen; 0 cells added, removed, resized or moved, 14 nets rerouted | M3 |
| Gate-level simulation with SDF | 0 violations at 7.0 ns | 0 violations at 6.5 ns, slow and fast; traces equal to zero delay | 0 of 128,639 checks violated in 16 timed runs (4 cases, slow and fast, and derated at 6.29 ns), every trace equal to zero delay | S11 |
| ECO stage against sign-off | 3 of 4 tables within 10 ps | 4 of 4 within 10 ps | 4 of 4 within 1.7 ps; the 4 tables from input ports within 2.6 ps | S11 |

CI (`.ci/run`, which calls `make ci`) passed 9 of 9 steps in 4 min 44 s on a
clean checkout of 7c9f806 (the release commit with its records) with an empty
home folder.

signoff/pending has no row. The 1.2 cell-count row went with its target, which
1.3 replaces, and the IR share is a locked limit, so its 'tool:' row was not
needed: the sign-off reports `ir_drop_pct` as a figure and now holds the
share itself.

Open in 1.3:

* three mutants survive both benches in the draw of release 1.2's RTL, which
  1.3 keeps (runs/bench.rst): the calendar's `sweep_armed` (8) and the
  acknowledge toggle's clear value (96), which no port shows under the
  interface, and the `PARAM` decode of metal revision bits 1 and 0 (31),
  which reads zero at either address at revision 0 and is caught by
  `+test=revision` on a metal-fix build only, because the mutant check
  builds the RTL with the design's defines; the second bench counts in
  coverage and the mutant draw but, as an extra bench, not at a release;
* the gate-level runs give both clock paths of a check one derate, so the
  difference between launch and capture under OCV (35 ps of setup at slow,
  37 ps of hold at fast by the timer) is not simulated, and six AXI output
  wires (0.3 ps each) stay unannotated;
* the ECO stage reads output-port paths 50 to 150 ps pessimistic against
  sign-off, because its timer takes the reference register's early arrival
  where sign-off takes the late one; these paths have 0.9 ns or more of
  slack;
* before routing, the placement estimate read setup -0.88 ns where the
  routed extraction read +0.24 ns, so the repairs add cells that the ECO
  stage takes back in part;
* the IR rise from S9 to S10 is traced to where the timing repair after the
  clock tree left the raw-line bus repeaters; how the spares changed that
  repair's course was not isolated by a run;
* timing is static and gate-level with delays only in the four cases; power
  has no glitch.

## Release 1.2

Release 1.2 is commit 3370000, which readies the block for a metal-only fix
after tape-out, and its release run is S10 (`make signoff` from a clean
checkout of that commit, `SIGNOFF PASS` with 29 checks, 51 min 17 s,
recorded in [runs/signoff-s10.rst](runs/signoff-s10.rst)). It adds:

* spare cells, 130 groups of eleven (NAND2, NOR2, inverters, AOI21, OAI21,
  MUX2, XOR2, a buffer and a reset flop), placed after global placement by
  flow/spares.tcl, inputs tied, outputs open (specification, section "ECO
  readiness");
* a metal revision in `PARAM` [15:12], four tie nets each with a tie-high
  and a tie-low cell side by side (RTL frozen again at 0ef0c4a for it);
* a metal-only ECO path: `make eco-dry-run` synthesizes the changed RTL
  with the frozen settings, derives the patch against the released netlist
  (scripts/eco_patch.py: tie swaps, spares), applies it to the released
  final database changing connections only (flow/eco_metal.tcl), and signs
  the fix off with signoff/sitges_trp_metal_fix.toml, whose frozen check
  keeps the base layers, pins, pin order, outline and supply straps;
* IR drop fed at the crossings of an assumed chip TopMetal2 grid
  (integration notes, section "Power"), with the block's share of 1.5% a
  rail;
* a gate-level simulation with SDF from the sign-off extraction (`make
  gls`, in `make signoff`) and its failure test;
* layout stages redone by the content of their inputs;
* an ECO stage that extracts as sign-off does (design review row E-6).

The metal-fix scripts were qualified by run M2 (`make eco-dry-run` on
commit 1638e10 on top of S10's release database). The released database
is revision 0; the dry run is not a release.

| Figure | S9 (1.1) | Target of 1.2 | Measured | Run |
|---|---|---|---|---|
| Setup, slow, func | +0.386 ns | at least +0.35 ns | +0.370 ns | S10 |
| Hold, every corner, both modes | +0.032 ns (fast) | at least 0 | +0.083 ns (func and scan_shift, fast) | S10 |
| Match loop | +0.459 ns, single cycle | single cycle, no exception, slack at least 0 | +0.429 ns, single cycle, no exception | S10 |
| Workload power, typical, sign-off | 40.70 mW | at most 42.0 mW | 40.96 mW | S10 |
| Placed logic cells (spares apart) | 51,676 | at most 52,000; spares at most 3% of that | 52,115 (missed, pending row); 1,430 spares, 2.74% | S10 |
| Spare reach, final DEF, own script | no spares | every logic cell within 150 um of a spare of every kind | worst 131.9 um (buffer) | S10 |
| IR drop with the stated feed points | 0.068% (whole straps) | at most 1.5% per rail | 0.137% VDD, 0.130% VSS at 100 um; 0.138% and 0.130% at 200 um | S10 |
| Die area | 2,622,425 um2 | unchanged | 2,622,425 um2 | S10 |
| Throughput | 1000 per kcycle | 1000 per kcycle | 1000 | S10 |
| ECO dry run | none | SIGNOFF PASS under `[frozen]`; 0 cells added, removed, moved or resized | SIGNOFF PASS, 30 checks with frozen; 0 cells added, removed, resized or moved, 13 nets rerouted | M2 |
| Timing-annotated gate-level simulation | none | no timing-check violation, outputs equal to the zero-delay run, slow and fast | 0 of 128,648 checks violated, traces equal, 4 cases at both corners | S10 |

At release 1.2 signoff/pending had two rows, both the project's own (both
went in release 1.3):

* `release_1.2:placed_logic_cells`: 52,115 placed logic cells against the
  target of 52,000, after three ECO settings (52,670, 52,669, 52,115). The
  390 ties of the spare groups count as logic cells, and the ECO stage's
  trial view, which keeps only the driver side of a changed net's wire,
  read setup up to 0.36 ns better than the routed result, so buffers that
  the trials removed came back in the mend;
* `release_1.2:ir_block_share` (a 'tool:' row): the sign-off refuses
  `[limits] ir_drop_pct = 1.5` over the included limits ("already set, to
  another value, by an included file"), although its help says that a bar
  may be tightened. scripts/ir_share.py holds each rail's fed drop from the
  sign-off report to 1.5% in `make signoff` instead, and its test sees it
  fail on a drop over the share, on whole-strap feeding and on a missing
  check.

Open in 1.2:

* at the fast corner the ECO stage reads port paths from `valve_ready` 12
  ps better than sign-off, because its two-corner session shares one
  reference register of the port budget; the other three tables agree
  within 3 ps (runs/signoff-s10.rst);
* the patch derivation compares nets by signatures from 32,768 random
  inputs, so a change that random inputs never reach goes unseen by it
  (the sign-off's equivalence check, which is formal, would then fail the
  fix); logic that the spare kinds cannot build stops it;
* the gate-level SDF has no OCV derate or clock uncertainty, and the 180
  wires into the output ports are not annotated;
* the IR drop rose from 0.070% (S9's layout, same feed) to 0.137% on S10's,
  not traced beyond its worst point in the raw-line bus band;
* three mutants survive both benches (runs/bench.rst); the second bench's
  `+test=revision` counts in coverage and the mutant draw but, as an extra
  bench, not at a release;
* timing is static and gate-level with delays only in the four cases; power
  has no glitch.

## Release 1.1

Release 1.1 is commit 00ac6a3, the block's first power and area recovery on
the frozen outline, and its release run is S9 (`make signoff` from a clean
checkout of that commit, recorded in
[runs/signoff-s7-s9.rst](runs/signoff-s7-s9.rst)). Register banks sit
behind 34 clock gates of their own, each opened by the registered events
that change its bank (the specification's section "Power"); the gates stand
among their registers with the tree built below them; both reset release
nets and the scan enable get designed buffer trees; ties are shared; and an
ECO stage on the routed database removes the hold and repair cells that the
extracted design no longer needs. The RTL change has its reason in the
power report of run S6, and the RTL is frozen again at 71c5ec1. The locked
testbench is unchanged and passes with coverage and the mutant draw.

| Figure | S6 (1.0) | Target of 1.1 | S9 (1.1) |
|---|---|---|---|
| Power, workload, typical (sign-off) | 60.70 mW | at most 55.0 mW | 40.70 mW |
| Power, idle, typical (own run, router's session) | 16.44 mW | at most 8.22 mW (half of S6) | 6.06 mW (37%) |
| Power, idle, typical (own run, OpenROAD) | 24.25 mW | at most 12.13 mW | 8.35 mW (34%) |
| Placed cells | 55,675 | at most 52,000 | 51,676 |
| Setup, slow, func | +0.701 ns | at least +0.35 ns | +0.386 ns |
| Hold, every corner, both modes | +0.065 ns (fast) | at least 0 | +0.032 ns (func, fast); scan_shift +0.071 ns |
| Match loop | +0.888 ns, single cycle | single cycle, no exception, slack at least 0 | +0.459 ns, single cycle, no exception |
| Die area | 2,622,425 um2 | unchanged (locked goal) | 2,622,425 um2; starting utilization 53.83% on the gated netlist |
| Throughput | 1000 per kcycle | 1000 per kcycle (locked goal) | 1000 |

Every target is met, so signoff/pending has no row. The idle figure comes
from the project's own power run (`make power-idle`): tests/idle_tb.sv on
the final netlist in the simulator, then the final layout with the sign-off
extraction at the typical corner, in the router's timing session and again
in OpenROAD, whose report_power the sign-off's power check uses and which
counts about twice the flops' clock-pin energy. The before-and-after tables
(cells by kind, cell area, power by group, slack by mode and corner,
recovery and removal, IR drop, clock and reset trees) are in the run
record.

Open in 1.1:

* three mutants survive both benches (runs/bench.rst): the calendar's
  `sweep_armed`, the acknowledge toggle's clear value, and a STATUS access
  also sent to the register file, which no port shows;
* the second bench's `+test=jump` rests on the specification's aim of a
  word in every cycle, read as "the word after a held one is on offer in
  the next cycle"; the specification gives no cycle count;
* the ECO stage judged hold at the SRAM inputs on its own extraction and
  kept 0.1 ns there; the sign-off read the worst of them lower (+0.032 ns at
  the fast corner), so its SRAM floor has little to spare (release 1.2
  found that the stage had not kept 0.1 ns even in its own final view,
  which read +0.047 ns; design review row E-6);
* the stage is redone by date within one build folder: rebuilding a stage
  after a change to a hook needs that stage's results removed, or a fresh
  build folder, as `make signoff` from a clean checkout has.

## Release 1.0

Release 1.0 is commit 29b9837, which hands the frozen design to chip
integration. Its release run S6 signed it off: `SIGNOFF PASS` with 29 checks
passed, the die area goal among them, and frozen, rebuilt, levels, faults
and record not applicable (record was written by that run). The project's
own checks on the routed design passed too: floorplan and scan checks, the
scan shift simulation through all eight chains with no memory enabled while
shifting, the four-state reset simulation, the layout figures above and the
read-back of every hand-off view, with its failure test. Every figure in
this section is from run S6 unless it names another run, and S6 gave the same
figures as S5, the first run with decap in the fill. The fill places 61,686
decap cells (2.048 nF at the typical corner). The checksums of the hand-off
views that S6 wrote are in its record. CI (`make ci`) passed 9 of 9 steps on
a clean checkout of 29b9837 with an empty home folder.

The RTL of 1.0 was frozen at commit cdcf11d, as the specification's section
"RTL freeze" says, and the outline with it: core 2020.32 x 1262.52 um, die
2040.48 x 1285.20 um (2.6224 mm2), for 54% starting utilization as the
specification defines it (synthesized cells and macros over the core). From
the freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and CI runs the bench with coverage and the mutant draw.

Open at 1.0:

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
sign-off on the placed DEF under both grades. `make signoff` builds every stage to GDS, with
the ECO stage on the routed database before the final stage
(flow/eco.tcl, edits from `ECO_EDITS`, each kind of edit counted in its
log), and runs the whole sign-off under each grade, one after the other,
then the project's own checks
(floorplan, scan and placed-design checks on the routed DEF, scan shift
simulation, reset X simulation, layout figures with the sign-off
extraction, clock and reset tree reports, the idle power run, the
gate-level cases with delays, the release floorplan against release 1.2,
the IR drop at twice the feed pitch) and writes the hand-off views. After them it runs revision 1: `make metal-fix` (the
patched copy, its synthesis, the patch on spares, the plan timed before
routing, its proof against the copy's RTL, routing of the changed nets) once
`make release-views-check` has held the views to release 1.3's, then `make
metal-signoff` under both grades and the fix's own checks
(scripts/signoff_metal.sh: scan shift, layout figures, `make gls-metal-sdf
gls-metal gls-metal-test` on the basic case with `MIN_WIDTH` at 40,
`make metal-views`, `metal-masks`, `metal-ports` and `size-metal-fix`). A
failing own check that signoff/pending lists is printed and kept. `make
size` gives cells by unit, the cells that the flow added, by kind, and the
spares' reach. `make eco-dry-run`, after `make signoff`, raises the metal
revision from 1 to 2 on the fixed layout with ties alone and signs it off
under both grades, and beside it the same dry run on derivative B at
6.5 ns. Derivative B runs beside the base and revision 1 in `make signoff`,
from its own copy of the revision 1 sources: `make b-synth b-layout`, then
scripts/signoff_b.sh (`make b-signoff`: both grades, the floorplan check on
B, scan shift, X simulation, gate-level cases, layout figures, spares, clock
tree and port arrival, hand-off views and `make b-views-check`). CI also
runs the revision 1 bench, coverage and mutants (`make bench-metal-ci`) and
derivative B through placement with its floorplan check and the early
sign-off (`make b-synth b-place b-check-floorplan b-early`). Layout stages are redone when the content of their inputs
changes (netlist, constraints, hooks, their settings, the ECO edits), and
then only that stage and those after it.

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
The chip team's notes are in [doc/integration.rst](doc/integration.rst).

After a metal fix, `make metal-views` writes the same views of the fixed
layout to build/metal_fix/views, from build/metal_fix/final and the
extraction of the fix's 142.9 MHz sign-off, and reads them back in the same
way. `make metal-masks` compares the release's hand-off GDS with the fix's
layer by layer and lists every layer whose XOR is not empty, with its area,
in build/metal_fix/masks/changed_layers.csv. Only Metal1 to Metal5 and
Via1 to Via4 may differ, so a difference on any other layer fails, from the
device layers (Activ, GatPoly, Cont, NWell, pSD, nSD) up to TopMetal1.
`make metal-ports` compares every arc, check and pin load of the two
revisions' timing models at each corner and writes the largest change of
each port group to build/metal_fix/ports/port_timing.rst. The fix changes no
port logic, so a port arc that moves by more than 10 ps or a pin load that
moves by more than 0.1 fF fails. The period check of a clock is the block's
worst internal path and is only reported.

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
| flow/ | floorplan, pins, power grid, scan and placement hooks; derivative B's settings, floorplan and pins (`*_b*`) |
| scripts/ | CI, sign-off and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool rules and scripts |
| runs/ | run table, run records, layout picture |
