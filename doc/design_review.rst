==========================
Sitges-TRP design review
==========================

The plan was reviewed before any design work, against the requirements only,
by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the area, timing and power budgets. A second reading of the
plan added the cases R2-1 to R2-5, and the fixes changed the architecture in
three places (the calendar's valid and lap array, the window's claim lag, and
retirement anywhere in the window), which were reviewed the same way (R2-6,
R2-7). Each row gives the failing case, its
severity, the fix in the specification (or why there is none) and the bench
run or flow step that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four objects per line, fall 50 lines, tolerance 1, eight slots. With
       the window advanced only at the match stage, line n-2 retires after the
       first lower object of line n+50 is scored, and its true partners load
       too late. 192 of 200 objects went unmatched in a model of that rule.
     - serious
     - The window retires at issue, by the whole retire count in one cycle,
       refilled from a prefetch queue, and a lower object waits at issue
       until its candidates are loaded.
     - ``burst``, ``workload``
   * - DR-2
     - Depth 6, fall 40, tolerance 2. Six uppers of lines 100 to 102 are all
       claimed by lowers of lines 140 to 142, none is old enough to retire,
       and the next lower object (line 340) meets six claimed slots.
     - serious
     - Claimed head slots retire (after the claim lag of R2-1), and the issue
       rule of DR-1 holds.
     - ``burst`` at depth 8, and the project's own runs at depths 6, 8 and 10
       (tests/run_depths.sh)
   * - DR-3
     - After a pause of 600,000 lines the 20-bit age of an old upper reads
       negative, the claimed head never retires and every later lower object
       goes unmatched.
     - serious
     - Signed age within half the count range, and an idle flush of old
       objects (changed by R2-2).
     - ``wrap``
   * - DR-4
     - A core reset alone with timestamps near 0x41210 restarts the drain
       pointer at zero, so every arrival lies past the horizon and no valve
       fires again. A 300-line ``valve_ready`` stall does the same.
     - serious
     - The pointer binds to the first lower timestamp plus ``bar_lead`` after
       each reset and resyncs to the newest reference (changed by R2-3).
     - ``core_reset``, ``stall``
   * - DR-5
     - A lone ``rst_n`` after an odd number of accesses replays the last
       access at release, and its answer toggle is taken as the response to
       the next access.
     - serious
     - Either reset clears the handshake on both sides, and an access
       outstanding at a core reset completes with SLVERR (changed by R2-4 and
       R2-5).
     - ``reset_offsets``, ``core_reset``, ``axi_reset``
   * - DR-6
     - Netlist simulation fills the macros with ones, so the drain would fire
       every valve on every line; scan shift writes every macro.
     - serious
     - A sweep after each core reset, ingress not ready until it ends, the
       calendar's valid array (R2-6), and every macro enable held low while
       ``scan_en`` is high.
     - sign-off gate simulation from all ones; the scan shift simulation
   * - DR-7
     - R90 turns the calendar's pin edge to the core edge in the east column.
     - serious
     - R270 (DEF orientation E), pins facing west.
     - floorplan check in CI, seen to fail on R90
   * - DR-8
     - Rotated, the calendar's Metal4 supply stripes run parallel to the
       Metal5 straps and are never joined.
     - serious
     - A macro grid of TopMetal1 straps with stacked vias to its Metal4
       stripes.
     - the flow's unconnected-supply check in CI; sign-off grid and macros
   * - DR-9
     - The size check allows 1.5 times ``cells``, so 62,000 admits 93,000
       synthesized cells against the planned 31,000.
     - serious
     - Not changed: the locked value is a ceiling at twice the estimate. The
       size target stays 31,000 placed cells, reported with every layout, and
       ``WINDOW_DEPTH`` is chosen to come nearest it.
     - placed cell count in each run record
   * - DR-10
     - The host reads the low word of a track record, the fit rewrites the
       entry, and the high word comes from another object.
     - moderate
     - A low-word read fetches both halves and holds the high word.
     - ``track_race``
   * - DR-11
     - After an idle gap a clock gate enabled only by its group's own valid
       bits stays off and the next object is never captured.
     - moderate
     - A group's enable is the valid bit entering it OR its own valid bits;
       valid bits stay on the free-running clock.
     - ``gaps``, on RTL and both netlists
   * - DR-12
     - The crossings check takes ``clk`` and ``axi_clk`` as unrelated and
       flags every handshake path.
     - moderate
     - ``related_clocks`` in the sign-off configuration, and the SDC times
       both clocks together.
     - sign-off crossings check
   * - R2-1
     - Depth 8, uppers U0 to U8 all in range of L0 and L1. If L1 issues ten
       cycles after L0, U0 has retired and L1 sees U8; if it issues in the
       next cycle it does not. The same descriptors give two results.
     - serious
     - The claim of L\ :sub:`n` retires its slot only from the issue of
       L\ :sub:`n+5` (the claim lag K, set by the pipeline), whatever the
       spacing, so the window is a function of the descriptors alone. The
       usable depth is ``WINDOW_DEPTH`` - 4.
     - ``burst``, ``gaps`` (the same descriptors at other spacings), model
       unit tests
   * - R2-2
     - A flush after a fixed idle time deletes an upper object that arrived
       during the pause and is still falling, and leaves old entries in the
       table.
     - serious
     - Marks of the upper write position every ``idle_limit`` cycles of idle;
       only objects older than the previous mark are discarded, from window,
       queue and table.
     - ``wrap``
   * - R2-3
     - A 5-line stall leaves the pointer 5 lines behind for good, under an
       8-line skip limit; a 600,000-line stop makes the pointer look ahead in
       signed arithmetic and every prediction late.
     - serious
     - Resync at each new reference when the pointer is behind at all, or
       ahead by more than ``resync_limit``, applied once the held transfer is
       accepted.
     - ``stall``
   * - R2-4
     - ``axi_rst_n`` falls just before a ``clk`` edge, the request toggle
       clears before the edge and its copy after it, and the register file
       sees a false access.
     - serious
     - Handshake flops clear synchronously on one synchronized reset seen by
       both sides on aligned edges, and requests are ignored while it is
       active. Zero-delay simulation cannot show the original fault; the
       structure is in the specification.
     - ``reset_offsets``
   * - R2-5
     - Two synchronizers of ``rst_n`` release one cycle apart; the bridge
       sends a request that the handshake reset still clears and waits
       forever.
     - serious
     - The bridge's view of the core is the handshake reset's own output,
       delayed one ``axi_clk`` cycle.
     - ``reset_offsets``, ``core_reset``
   * - R2-6
     - With the pointer jumping, the drain's clearing writes and the fit's
       bookings can meet on one calendar line, or stale bits of a skipped
       line can fire a lap later.
     - serious
     - A valid bit and a lap bit per calendar line in registers beside the
       macro; the drain reads only and clears the valid bit, a booking into a
       stale line writes the whole word.
     - ``stall``, ``collisions``
   * - R2-7
     - Four objects per line, depth 8, ``fall_tol`` 2, one upper without a
       partner. With retirement only from the head, that upper holds slot 0
       until it is too old, the claimed slots behind it cannot leave, the next
       partners fall outside the window and become blockers in turn. In the
       model, 968 of 3201 lower objects matched, 116 to their true partner.
     - serious
     - A claimed slot retires at the claim lag wherever it stands, and the
       match stage takes claim bits from the last four winners' indices, so no
       claim mask has to follow the window's moves. The model then matches
       3092 of 3201 at ``fall_tol`` 1 or 2. Denser candidate sets still
       exceed the usable depth; the specification states the limit.
     - ``workload``, ``burst``, model unit test of a claimed slot behind an
       unclaimed head

Power and area review of release 1.0
====================================

The reports of run S6 (release 1.0) were read for power and area before
release 1.1. Each finding below gives the case, its severity, the fix and
the run or test that closes it. Figures are of run S6 before the fix and of
run S8 after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - P-1
     - Four clock gates for 6,983 flops. The window's refill gate was open
       in 96% of the workload's cycles, because its enable held on any valid
       slot, and 4,800 flops took every clock edge. Flops drew 29.36 mW and
       the clock tree 11.93 mW of 60.70 mW.
     - major
     - A gate per register bank through trp_clock_gate, 34 in all, each
       opened by the registered events that change its bank (specification,
       section "Power"). 6,168 flops sit behind gates; 30% of the flops are
       clocked in an average workload cycle.
     - power check of run S8 (40.70 mW); ``make power-idle``
       (6.06 mW idle, against 16.44 mW); the bench, coverage and
       mutant draw on the gated RTL
   * - P-2
     - Clocks and clocked cells made 68% of the power, and the gates stood
       where the placer left them: in the first layout of the gated RTL the
       fit's gate was 339 um from the middle of its registers.
     - moderate
     - Each gate moves to the middle of its registers before the tree is
       built, and the tree is built below it.
     - ``make clock-report`` in run S8: sinks, levels, skew, insertion
       and gate-to-sinks distance per clock and gate at each corner
   * - P-3
     - The worst recovery path ran from ``u_core_reset.stages[1]`` through
       an OR gate and 23 buffers in series (slews up to 0.29 ns) to
       ``u_upper_table.wr_ptr[2]/RESET_B`` (+1.255 ns, slow). A repair
       chain, not a designed distribution.
     - moderate
     - Both release nets get a buffer tree after global placement, built
       by location, at most 8 loads a buffer, sized for 0.15 ns of slew and
       kept from the repairs (flow/reset_tree.tcl).
     - ``make reset-report`` in run S8 (depth, slew, recovery and
       removal per tree and corner); ``make reset-report-test``
   * - P-4
     - The requirements list ECO scripts among the deliverables, and the
       flow had no ECO stage.
     - moderate
     - flow/eco.tcl between detailed routing and the final stage: edits
       from a file, removal of hold and repair buffers that the extracted
       design no longer needs, smaller drives, incremental route, mending
       of what the new wires miss, its own database.
     - the ECO log of run S8 (each kind of edit counted);
       scripts/test_eco_edits.sh in CI
   * - P-5
     - 2,527 tie cells, one per constant pin: the floorplan ties each pin
       apart, and the design repair merged only the flops' ties, leaving
       1,540 ties at SRAM pins, one each.
     - minor
     - Ties are shared after global placement, at most 8 loads each and
       SRAM pins only within their macro, and the shared nets are kept
       from the repair, which split them again (flow/tie_share.tcl).
     - ``make size`` on run S8: 1,252 ties
   * - P-6
     - 1,259 hold cells, of which 453 to 760 could go with hold still met
       (an estimate from S6's sessions).
     - minor
     - The ECO stage tries each hold cell and SRAM delay cell on the
       extracted design and removes those that hold no longer needs.
     - ECO log of run S8; hold slack of run S8 at every corner and
       mode
   * - P-7
     - The repairs put 1,679 buffers and inverters on ``scan_en``, which
       both sign-off modes hold constant, and 5,985 setup repair buffers
       stood at a final slack of +0.701 ns.
     - minor
     - A designed scan enable tree (1,009 buffers) like the reset trees,
       and the ECO's removal of repair buffers with slack to spare.
     - ``make size`` and the ECO log of run S8; setup slack of run
       S8 at least 0.35 ns

ECO readiness review of release 1.1
===================================

Release 1.1 (run S9) was read as a block about to go to tape-out, for what a
fix after tape-out and the chip's integration would need. Each finding
gives the case, its severity, the fix and the run or test that closes it.
Run S10 is the release run of 1.2 and run M1 its metal-only dry run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - E-1
     - No spare cells. A logic fix after tape-out needed new base layers,
       because the ECO stage adds, removes and resizes placed cells.
     - major
     - Spare groups of eleven cells (specification, section "ECO
       readiness") after global placement, inputs tied, outputs open,
       gates dont_touch, flops with a tied clock; a metal-only ECO path
       (scripts/eco_patch.py, flow/eco_metal.tcl) that changes
       connections only.
     - scripts/spare_reach.py on the final DEF of run S10 (limit 150 um);
       scripts/test_spare_reach.sh and scripts/test_eco_patch.sh in CI;
       run M1
   * - E-2
     - No metal revision. ``ID`` and ``PARAM`` are constants of the RTL,
       so the host cannot tell a metal-fixed die from the first one.
     - major
     - ``PARAM`` [15:12], four tie nets, each with a tie-high and a
       tie-low cell side by side, set by ``TRP_METAL_REV`` (RTL frozen
       again at 0ef0c4a).
     - ``+test=revision`` of the second bench, which fails on a wrong
       expected revision; run M1 (revision 1 by a tie swap, under the
       frozen check)
   * - E-3
     - IR drop was the best case: every TopMetal1 strap was held at the
       supply along its length, the sign-off's default without feed
       points, and the block's share of the 3% was not stated. The figure
       also moved from 0.169% (S7) to 0.068% (S9) untraced.
     - moderate
     - The crossings of an assumed chip TopMetal2 grid are the power
       sources (integration notes, section "Power"); the block's share is
       1.5% a rail. The S7 to S9 move came from the placement of the
       raw-line bus repeaters: in S7 they sat on one VDD rail between x
       537 and 717 um, whose via stack carried 194 uA (1.75 mV through
       about 9 ohm), while in S9 they share two rails and the largest
       stack current is 82 uA.
     - ir check of run S10 at 100 um and at 200 um pitch;
       scripts/test_feed_points.sh in CI; the 1.5% share became a locked
       limit in release 1.3 (SG-3)
   * - E-4
     - Timing was static only. The 34 latch-based clock gates, both reset
       releases, the reset sweep and scan shift had never run on
       back-annotated delays.
     - moderate
     - SDF from the sign-off extraction for func at the slow and fast
       corners and for scan_shift; four gate-level cases compared with the
       zero-delay run cycle by cycle, with every timing check on.
     - ``make gls`` in make signoff of run S10; ``make gls-test`` (a
       slowed clock gate and SRAM fail it)
   * - E-5
     - Layout stages were redone by file date. Within one build folder a
       changed hook needed results removed by hand, and an equal netlist
       copied again redid every stage.
     - minor
     - Per-stage stamps of the inputs' content (netlist, SDC, hooks and
       the files they source, the stage's settings, the ECO edits), and a
       changed stamp clears that stage and every later one.
     - scripts/test_rebuild.sh in CI
   * - E-6
     - The ECO stage read hold at the SRAM inputs higher than sign-off: it
       judged them with 0.1 ns to spare where sign-off read +0.032 ns at
       the fast corner.
     - moderate
     - The stage's own extraction took each via at the 2 ohm that the
       platform's RC script leaves in the database, not the technology
       LEF's 20 ohm, so its clock nets came out fast, the capture side
       more than the launch. The stage now has OpenROAD extract the layout
       with the LEF's via resistance, as sign-off does, scales the
       capacitance per corner and times the func mode. On S9's layout its
       slack then agrees with sign-off within 3 ps at the 20 worst hold
       and setup endpoints of both corners, except fast setup at port
       paths, where a two-corner session shares one reference register
       between the corners and reads 22 ps optimistic at 2.4 ns of slack.
     - scripts/eco_correlation.py on S9's layout (tables in
       runs/signoff-s10.rst); scripts/test_eco_correlation.sh in CI

Speed grade review of release 1.3
=================================

The plan for a 153.8 MHz grade on the release 1.2 layout (core clock 6.5 ns,
same outline, pins, macros and port delays outside the block) was reviewed
against the requirements and the plan only, before the grade's work. Run T0
is release 1.2's layout timed at 6.5 ns, runs L18 to L21 the closure, S11
the release run of 1.3 and M3 its metal-only dry run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - SG-1
     - The claim loop starts short at 6.5 ns, and useful skew cannot help
       it, because it starts and ends on the claim register. The plan's
       estimate was -0.071 ns for the loop and -0.130 ns for the worst
       path.
     - serious
     - Close it by sizing and placement at 6.5 ns, or else by an RTL
       change under review that keeps it single-cycle. T0 read the loop
       at -0.017 ns and the worst path (a fit multiply) at -0.130 ns.
       Placement, sizing and buffering at 6.5 ns from the same netlist
       closed every class, so no RTL change was made.
     - match loop slack at 6.5 ns in every run record (runs T0, L21,
       S11); slack check of ``sitges_trp_154``
   * - SG-2
     - A 45.0 mW cap at 6.5 ns leaves 0.9 mW above S10's 40.96 mW scaled
       by 7.0/6.5 (44.1 mW).
     - moderate
     - Caps of 46.0 mW at 6.5 ns and 43.0 mW at 7.0 ns, with placed logic
       cells at most 54,000 and cell area at most 935,000 um2, the same 4%
       of switched capacitance.
     - power of both sign-offs in run S11; scripts/flow_cells.py in
       make size
   * - SG-3
     - With the lock at 3% a rail, a drop of 1.4% passes both grades
       though it breaks the block's 1.5% share.
     - moderate
     - Both locked limits files hold ``ir_drop_pct = 1.5``, so the
       sign-off holds the share itself, and the project's own share
       check goes.
     - ir check of both sign-offs in run S11 at the 100 um feed pitch,
       and at 200 um under the faster grade
   * - SG-4
     - The chip times its neighbours against the block's insertion delay,
       so a rebuilt tree that lands 0.15 ns later costs the valve driver
       0.15 ns and the abutted inputs as much hold.
     - moderate
     - No useful skew at the port registers: the tree is built with no
       skew on purpose (``-max_skew 0``), as in release 1.2, and the
       closure used none. After the tree, a root of the base that comes
       out earlier than release 1.2's mean arrival gets delay cells up to
       it. Their mean insertion stays within 50 ps of release 1.2's at the
       slow and fast corners.
     - scripts/port_arrival.py in the clock tree report of ``make
       signoff`` (runs S11 and S19), against run S10's figures;
       scripts/test_port_arrival.sh in CI

Metal fix, revision 1 (release 1.4)
===================================

Revision 1 adds the minimum width for ejection to the release 1.3 layout on
the metal layers alone (specification, section "Revision 1, minimum width for
ejection"). The fix was reviewed before its sign-off for what a metal-only
change may touch, how its gates reach the spare cells and how it is proved.
Each finding gives the case, its severity, the fix and the test or run that
closes it. The release 1.4 sign-off is the sign-off of
``sitges_trp_metal_fix`` and ``sitges_trp_metal_fix_154`` on the fixed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - MF-1
     - The fix edited the frozen RTL and the bench in place, where the
       changes of an ECO belong in patches applied to a copy.
     - serious
     - The frozen RTL, model, bench and scripts stay as released.
       Revision 1's changes are patches in ``eco/rev1``, applied to a copy
       (``make metal-source``). The views of release 1.3 are checked
       against their checksums before the fix starts. The copy's bench,
       coverage and mutant draw run in the fix's sign-off configurations
       and in CI.
     - ``make signoff`` for the release, then the fix (``make metal-fix``,
       ``make metal-signoff``); the CI step ``metal-fix-bench``
   * - MF-2
     - The patch script cannot map new registers, or cones built from the
       whole library, onto the nine spare kinds.
     - serious
     - The gates are written for the spare kinds in
       ``eco/rev1/logic.txt``, and each is taken by the spare that
       ``eco/rev1/spares.csv`` names. The flop rows of that list are the
       map of new registers to spare flops. The patched netlist is proved
       equal to the revision 1 RTL before routing (``make metal-eq``), and
       the sign-off's formal equivalence check decides.
     - ``make metal-eq``; the equivalence check of
       ``sitges_trp_metal_fix`` and ``sitges_trp_metal_fix_154`` in the
       release 1.4 sign-off
   * - MF-3
     - The compare loads the stage 9 flops that feed the valve multiplies,
       and a metal fix cannot resize them.
     - serious
     - The stage 9 flops were first timed on S11 at 6.5 ns. The worst path
       that starts at one of ``s9_wb[4]`` to ``s9_wb[15]`` had +1.97 ns of
       slack, and the fit's tightest class of paths lies elsewhere. The compare taps the flops directly,
       with one XOR2 and one MUX2 input a bit, and the planned loads are
       timed before routing (``make metal-plan-timing``). The width bit
       joins the eject-mask select (the two o21ai gates that pick each half
       by class bit 3), not the data pin of the decision.
     - slack of the compare and of the eject decision at both grades in
       the run record; the release 1.4 sign-off of
       ``sitges_trp_metal_fix_154``
   * - MF-4
     - A group holds one MUX2 and one flop, so a field built from a MUX2
       hold path and a flop a bit drains both kinds around the register
       file.
     - moderate
     - The hold path is a NAND2 and an OAI21 on the flop's inverted output
       (no MUX2), and the field flops stand between the register file and
       the compare. The spares are counted again by kind and reach after
       the fix.
     - scripts/spare_reach.py on the fixed layout (``make
       size-metal-fix``); the revision 2 dry run (``make eco-dry-run``)
   * - MF-5
     - A used spare keeps its name, so the size, reach and chain checks
       would count it as free.
     - moderate
     - One committed used-spare list, read by the patch, the equivalence
       run, ``make size``, the reach count and the chain checks. Each of
       them fails when the list leaves out a used spare.
     - scripts/test_spare_patch.sh, test_flow_cells.sh,
       test_spare_reach.sh, test_floorplan_spares.sh and
       test_scan_shift_spares.sh
   * - MF-6
     - "Both links idle" does not mean that the pipeline is empty, so the
       outcome of a directed test depended on AXI timing.
     - moderate
     - ``MIN_WIDTH`` is written with the block empty, which the host sees
       as ``LOWER_COUNT`` equal to ``MATCHED`` plus ``UNMATCHED`` and the
       last track record written. The directed test waits for that.
     - the ``min_width`` test of the revision 1 bench (``MIN_WIDTH``
       changed from 100 to 101 and back between objects)

Derivative B (release 1.5)
==========================

Derivative B lays out revision 1's function in the slot of the product
line's second chip (specification, section "Derivative B"). Its plan was
reviewed before the layout work against the requirements and the plan
only, for the new outline, the pins, the raw-line bus and what B may change
of the released flow. Each finding gives the case, its severity, the fix
and the test or run that closes it. B's sign-off is that of
``sitges_trp_b`` and ``sitges_trp_b_154``, and its figures go in the run
record of derivative B.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - DB-1
     - The bus crosses B from south to north and needs a vertical layer.
       Only Metal2, Metal4 and TopMetal1 run vertically, the macros block
       Metal2 and Metal4, and TopMetal1 carries the supply straps every
       30 um, so the bus cannot pass over a stacked table. With the tables
       in the corners the only full-height gap is the centre (380 um,
       340 um between halos), where the match core (about
       0.63 mm\ :sup:`2` placed) also sits. A 100 um keep-out there would
       cut the loop's region in two.
     - serious
     - The bus takes a lane of 100 um along the east edge, with ``raw_in``
       and ``raw_out`` at the east ends of the south and north edges. The
       south-east table and the calendar move in by the lane's width, and
       each stage's fence lies within 150 um of its pins.
     - the floorplan check on B (scripts/check_floorplan.py with
       flow/config_b.mk: lane, pin edges, stage fences) and its failure
       test; the global-route overflow and the match loop's spread at
       placement in the run record of derivative B
   * - DB-2
     - The released flow/floorplan.tcl and flow/io.tcl hard-code the
       base's arrangement. A rewrite shared with B must reproduce all 20
       base views to the bit, and revision 1's spares are named by the
       released layout's grid, so one site of difference stops ``make
       signoff`` after two and a half hours.
     - serious
     - The released scripts stay as they are. B's floorplan and pins are
       new scripts (flow/floorplan_b.tcl and flow/io_b.tcl, with the slots
       in flow/floorplan_b_slots.tcl) that read B's settings
       (flow/config_b.mk) and find macros, pin edges, pins and channels by
       query. Only scripts that serve B unchanged are shared.
     - ``make signoff`` from a clean checkout, with the views of the base
       and of revision 1 at both grades equal to their committed checksum
       lists (release 1.3's, and revision 1's from run S12), before B's
       layout starts
   * - DB-3
     - The plan said that two rows of tables leave no band in B's core.
       They leave 918 um, more than the base's 751 um, so the reason given
       for leaving the base's arrangement was wrong.
     - minor
     - The reason is the entry from the south. In the base's rows turned
       for it, one table lies along the far edge from its ingress, a write
       path of 1.1 mm. Both arrangements are compared at global placement
       before closure, on the match loop's spread, the SRAM read paths,
       congestion and the lane, and the better one is kept.
     - the comparison of the two arrangements at global placement in the
       run record of derivative B
   * - DB-4
     - A core rounded up from 54% takes 3,722 sites once the netlist
       reaches 0.7045 mm\ :sup:`2`, a die of 2,622,490 um\ :sup:`2`, over
       the locked 2,622,425 um\ :sup:`2`.
     - minor
     - B's core is set from the cap, 3,721 sites by 378 rows (die
       1,806.24 by 1,451.52 um, 2,621,793 um\ :sup:`2`). Revision 1's
       netlist starts at 53.8% in it.
     - the sign-off's die-area goal under ``sitges_trp_b`` and
       ``sitges_trp_b_154``; the floorplan check's starting utilization
   * - DB-5
     - ``raw_in`` spread at the south edge's average pitch of 7.8 um spans
       750 um, and a lane sized to it (757 um) would take 42% of the core.
     - minor
     - ``raw_in`` and ``raw_out`` are packed at the base's 0.96 um pitch
       (91.2 um for 96 pins). The descriptor pins keep the base's 1.44 um
       and enter in the gap between the two south tables.
     - the floorplan check on B (pin edges and the lane's width) and its
       failure test
   * - DB-6
     - Host software keys on ``PARAM`` [15:12]. A fix made on B alone and
       numbered 2 would read as the base's revision 2.
     - minor
     - Revisions are numbered by function across the product line. B and
       the base's revision 1 both read 1, and a later function change on
       either chip takes the next number used on neither (interface
       description, section "Registers").
     - the bench's ``PARAM`` check on B (``+test=revision`` of the second
       bench, expecting 1); B's revision-only dry run by ties alone under
       the frozen check at 6.5 ns, whose number is stated in the run
       record of derivative B

Revision 2 (release 1.6)
========================

Revision 2 changes three parts of the plan: the window's prefetch queue, the
calendar's rules for bookings across drain jumps, and the order in which the
toggle handshake loads its payload and flips its toggle (specification,
sections "The window", "Calendar and valve drain" and "Resets"). The changed
sections were reviewed against the requirements and the plan only, with
cycle models of the window and the calendar and a model of the handshake
written from the plan's words. Each finding gives the case, its severity,
the fix and the test or run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
   * - R6-1
     - With six queue entries only three stand ready, because a read starts
       on the cycle's valid bits with the read itself and two in flight
       counted. A cycle in which four slots leave starts no read, and the
       lost read costs an issue later: with four objects a line and falls
       of 39 to 41 lines the model issues 0.997 objects a cycle at depth 6
       and 0.991 at depth 10, and with two to six objects a line 0.990 and
       0.977.
     - moderate
     - Eight queue entries, five of them ready. The same models give 1.000
       with four objects a line at both depths, and 0.9995 at depth 10
       with two to six objects a line.
     - the main bench's throughput on the 13,200-line workload (1000 per
       1000 cycles); the second bench's ``+test=rate``, under sign-off at
       depth 6 and in ``make depths`` at 6, 8 and 10
   * - R6-2
     - The plan said that at most four too-old slots leave in one cycle, but
       nothing in it stopped a fifth.
     - minor
     - The sentence now states the rule of the design: four too-old slots
       at most, and a head with more waits a cycle.
     - the specification, section "The window"
   * - R6-3
     - A furthest-booking register that the pointer also raises stays high
       after a backward jump, and a later backward jump then clears
       bookings that were counted as booked (a forward jump to 1301, back
       to 1001, a booking for 1250, back to 780: 1301 - 780 is over 511,
       so 1250 is cleared).
     - moderate
     - The register follows bookings alone, with a valid flag that the
       pointer's reaching it or a full clear drops.
     - the second bench's ``+test=backward`` (extra_backward,
       extra_backward_far)
   * - R6-4
     - In the cycle after a forward jump the passed lines are not yet
       cleared, so a booking there for the line 256 later is refused, one
       for the line 512 later is ORed into a stale word, and the drain's
       first read after a jump over 512 lines or more sends a stale mask.
     - moderate
     - The lookups of the booked line and of the drain's read treat the
       lines being cleared in that cycle as clear, and a booking made in it
       stays.
     - the second bench's ``+test=forward`` (extra_forward_drop,
       extra_forward_far, extra_forward_wide)
   * - R6-5
     - A booking made in the same cycle as a backward jump of 257 lines or
       more is classified against the old pointer and can end up 512 lines
       ahead of the new one, where the lap bit sends it at once.
     - moderate
     - The test of the furthest booking runs in every cycle, with that
       cycle's booking counted, and clears every valid bit in the cycle
       that finds it 512 lines or more ahead.
     - the second bench's ``+test=backward`` (extra_backward_far) and
       ``+test=alias``
   * - R6-6
     - The interface's table still said that a booking into a line with
       another lap overwrites it, and the configuration paragraph that
       bookings stay across every backward jump.
     - minor
     - Both say what revision 2 does, the 512-line limit included.
     - the interface description, sections "Where requests meet" and
       "Registers"
   * - R6-7
     - With the armed flop between the payload's edge and the toggle's, a
       request toggle still differs from the register file's copy in the
       armed cycle, so a plan that does not say when the copy follows would
       serve the request twice.
     - minor
     - The copy follows the request toggle in the cycle that loads the read
       word, as the specification now says.
     - the main bench's AXI runs; the reset spread check
   * - R6-8
     - "Within one clock period" leaves out the armed flop's clear-to-output
       delay and the toggle flop's setup time, and nothing times the
       assertion path of the reset.
     - minor
     - The bound is stated with both terms. The project's reset tree
       report gives the trees' depth and their recovery slack at each
       corner: in run S15 the core tree is five buffers deep with at least
       4.25 ns of recovery slack at the slow corner, which bounds its delay
       well inside a clock period.
     - the reset tree report of each sign-off run; the reset spread check
   * - R6-9
     - The workload's caps of SG-2 (43.0 mW at 7.0 ns, 46.0 mW at 6.5 ns)
       were set on the 800-line workload, in which the block was busy for
       about a quarter of the run. On the 13,200-line workload it is busy
       for about four fifths, and release 1.5's derivative B, unchanged,
       draws 103.95 and 111.95 mW there against 40.00 and 43.08 mW on the
       short one, so the caps no longer measure the design.
     - moderate
     - The caps keep SG-2's margin over release 1.5's figure on the new
       workload: 43.0 x 103.95 / 40.00 = 111.7 mW at 7.0 ns and
       46.0 x 111.95 / 43.08 = 119.5 mW at 6.5 ns. Release 1.5's B was
       rebuilt at 0678e6f and measured by the sign-off's power check on
       both workloads.
     - the power goal of each sign-off configuration; the measurements in
       the run record of release 1.6

