==========================
Bench, coverage, mutants
==========================

The bench runs twelve times on the RTL through the sign-off command
(``signoff run signoff/sitges_trp.toml --only lock,design,bench``). All twelve
pass at depth 6, in 2.6 s of simulation, and the workload run prints
``FIGURE objects_per_kcycle 1000``, the locked goal's minimum. The burst case
also passes at depths 6, 8 and 10 (tests/run_depths.sh, outside sign-off).

Coverage (``--only coverage``) passes: lines and branches are above 90%.

The first mutant draw caught 25 of 30 over all modules (83%, bar 85%) and 18
of 20 in control logic. Two survivors changed AXI response outputs while
their valid was low, which the interface description left open; it now fixes
them at zero, and a port monitor in the bench checks them and the reset
sweep's length. The next draw caught 26 of 30 (86.7%) and 18 of 20 (90%).

A third round of tests answered the survivors of that draw. A read-back of
every configuration field and ``TRACK_INDEX`` after writing each bit turned
(reset_offsets run) catches the lost ``RESYNC_LIMIT`` read. A booking that
stands in line F0 of the next lap while the drain sends line F8 (collisions
run) catches the inverted bit 3 of the sent-line compare. Responses held three
``axi_clk`` cycles before ``bready`` and ``rready`` rise, with SLVERR during a
core reset and OKAY after it (core_reset run), catch the ``bresp`` update with
``bready`` stuck, through the monitor's check that a response holds until it
is taken. The draw on the frozen RTL then caught 28 of 30 (93.3%) and 19 of 20
in control logic (95%), coverage read 99.7% of lines and 98.5% of branches,
and the twelve runs took 2.8 s of simulation.

Three survivors stay, because no port shows them under the interface as
specified:

======  ====================================================================  ==========================================
Draw    Mutant                                                                 Why no test catches it
======  ====================================================================  ==========================================
15      clock of the configuration group's gate inverted                       a write then lands half a cycle early; the
                                                                               interface asks for configuration writes
                                                                               with both links idle and gives no cycle at
                                                                               which a write takes effect
25      ``trp_calendar``: ``sweep_armed`` inverted                             the reset sweep then stops after line 0,
                                                                               but no line is read before it is booked,
                                                                               since the valid bits clear at reset
94      ``trp_regs``: clear value of the acknowledge toggle inverted           it matters only for a handshake reset of
                                                                               one ``axi_clk`` cycle, and each reset must
                                                                               stay low for four
======  ====================================================================  ==========================================

Mutant 15 was run beside the unchanged design on the same inputs: the valve
words differed only when the configuration was written while objects were in
flight, which the interface rules out. The calendar's reset sweep is redundant
beside its valid bits (review row R2-6), so it is listed here as logic that no
test reaches; the RTL keeps it.

Release 1.1
===========

Release 1.1 gates register banks behind clock gates of their own (the
specification's section "Power"). The locked bench is unchanged and passes
its twelve runs on the gated RTL. Coverage reads 99.7% of lines and 98.5% of
branches, as before. The mutant draw follows the text of the RTL, so the
changed files brought new mutants. The draw on the gated RTL caught 28 of 30
over all modules (93.3%, bar 85) and 17 of 20 in control logic (85%, bar 70)
with the locked bench alone.

Two of its survivors were new and could be seen at the ports, so a second
bench of the same top (tests/sitges_trp_extra_tb.sv, an ``[[extra_bench]]``
of the sign-off configuration) was written for them. Its cases come from the
reference model through tests/gen_extra_cases.py, which ``make cases-check``
also runs in its checking mode.

* ``+test=jump`` holds the drain on a word and resyncs it 1, 2 and 3 lines
  forward. The specification has the drain read up to four lines ahead so
  that a word is on offer in every cycle, and the bench checks that the word
  after a held one is on offer in the next cycle. Mutant 104 (the drain's
  ``flush`` taken on every forward jump) re-reads the kept lines and offers
  that word four cycles late, and the bench catches it.
* ``+test=lap`` books every line of calendar bank 7 (E0 to FF) for one lap
  and clocks that bank with a booking of the other lap before the drain
  reads them, in two rounds with the drain held at different lines. Mutant
  94 (one line's lap update taken on every clock of bank 7) then reads that
  line as stale, and its booked word comes out as zero. The mutant is
  applied to one unrolled line, and scratch copies with each of the 32
  lines changed alone all fail the run, in the simulator and in Verilator.

The draw with both benches then caught 28 of 30 (93.3%) and 19 of 20 in
control logic (95%). Three survivors stay:

======  ====================================================================  ==========================================
Draw    Mutant                                                                 Why no test catches it
======  ====================================================================  ==========================================
8       ``trp_calendar``: ``sweep_armed`` inverted                             the reset sweep then stops after line 0,
                                                                               but no line is read before it is booked,
                                                                               since the valid bits clear at reset
                                                                               (draw 25 of release 1.0)
33      ``trp_axi_bridge``: ``access_addr != ADDR_STATUS`` stuck at 1 in       a STATUS access is then also sent to the
        ``send``                                                               register file, which decodes nothing at
                                                                               that word and acknowledges a clk cycle
                                                                               later; the bridge has answered STATUS
                                                                               itself and absorbs the acknowledge before
                                                                               the next access can wait. A random AXI
                                                                               bench in scratch (20 seeds, 20,000 cycles
                                                                               each, with STATUS, core and track
                                                                               accesses, random ready delays and resets)
                                                                               saw no difference at any AXI output
96      ``trp_regs``: clear value of the acknowledge toggle inverted           it matters only for a handshake reset of
                                                                               one ``axi_clk`` cycle, and each reset must
                                                                               stay low for four (draw 94 of release 1.0)
======  ====================================================================  ==========================================

Release 1.2
===========

Release 1.2 adds the metal revision field, ``PARAM`` [15:12], with one
tie-high and tie-low pair a bit (the specification's section "ECO
readiness"). The second bench reads it back in ``+test=revision`` against
the revision that the build is for. It checks the claim lag in the same
word as well, because an address that decodes to nothing reads zero and
would pass for revision 0.

The table below comes from ``signoff run signoff/sitges_trp.toml --only
lock,design,bench,coverage,mutants -j 4``, the checks of ``make bench-ci``,
run on 2026-12-24 on commit 0efebd5. The draw with both benches caught 28 of
30 over all modules (93.3%, bar 85) and 19 of 20 in control logic (95%, bar
70). The locked bench alone caught 28 of 30 and 17 of 20 (85%). Draws 21 and
109 were proved equivalent, and 6, 13, 93 and 100 were set aside by the
sign-off's rule for RAM pins and scan mode and redrawn. The twelve bench runs
passed in 1.8 s of simulation, coverage read 99.7% of lines and 98.5% of
branches, and the whole run took 3 minutes. Its lock check failed, because
the locked limits file differs from the repository's and a second locked
limits file is missing from it. The other four checks do not read them.

======  ====================================================================  ==========================================
Draw    Mutant                                                                 Why no test catches it
======  ====================================================================  ==========================================
8       ``trp_calendar``: ``sweep_armed`` inverted                             the reset sweep then stops after line 0,
                                                                               but no line is read before it is booked,
                                                                               since the valid bits clear at reset
                                                                               (draw 8 of release 1.1, 25 of 1.0)
31      ``trp_regs``: bit 0 of ``ADDR_PARAM`` inverted in the read             metal revision bits 1 and 0 are then read
        multiplexer's compare for ``PARAM`` [13:12]                            at 0x00C instead of 0x008, and at
                                                                               revision 0 both addresses read zero there
96      ``trp_regs``: clear value of the acknowledge toggle inverted           it matters only for a handshake reset of
                                                                               one ``axi_clk`` cycle, and each reset must
                                                                               stay low for four (draw 96 of release
                                                                               1.1, 94 of 1.0)
======  ====================================================================  ==========================================

Draw 31 is new. The sign-off reads the read multiplexer as one decode for
each group of bits that the case items assign alike, and the drawn compare
is the one that selects ``PARAM`` [13:12], which hold metal revision bits 1
and 0. The rest of the word keeps its own compare, so ``PARAM`` still reads
0x00000056 at 0x008. With the change, bits 13 and 12 are answered at 0x00C, an unlisted
address, and read zero at 0x008. At revision 0 they are zero at both, so no
port shows the mutant. A Yosys equivalence run of ``trp_regs`` and a copy
with the change, with the tie cells modelled, proved every output equal at
revision 0 and left ``read_word`` [12] unproven at revision 1. The
sign-off's own proof cuts out the tie cells and so leaves the mutant
undecided. A bench cannot raise the revision, which comes from the build's
define.

The mutant shows on a metal-fix build. The sign-off of the metal fix
(``signoff/sitges_trp_metal_fix.toml`` with ``TRP_METAL_REV=1``, ``--only
design,bench,mutants``, the same day) made the same draw and caught draw 31
with ``+test=revision``, for 29 of 30 (96.7%) and 19 of 20. A scratch copy
of ``trp_regs`` with the change made by hand passed ``+test=revision`` at
revision 0 and failed it at revision 1::

    NOTE PARAM reads 00000056, metal revision 1 expected
    ERROR cycle 295: metal revision reads 0, expected 1
    BENCH FAIL (1 errors)

A copy that moves the whole ``PARAM`` word to 0x00C fails at revision 0 on
the claim lag (``PARAM claim lag is 0, expected 5``).

Draw 96 was checked again in a scratch bench that pulled ``rst_n`` low
during a core read, for one to five ``axi_clk`` cycles at twelve offsets.
The mutant answered OKAY where the design answers SLVERR only with a
one-cycle reset (7 of the 12 offsets). With two cycles or more every
response was the same.

Release 1.3 keeps the RTL, and its release run S11 made the same draw under
both grades, with the same figures (28 of 30, 19 of 20) and the same three
survivors. A further extra bench entry built with ``TRP_METAL_REV=15`` and
``TRP_EXPECT_METAL_REV=15`` passed the bench check, so the defines reach the
RTL there, but the mutant check failed it before any mutant ("with no
mutant on, run test=revision ... does not pass on the RTL as Yosys reads
it"): that check builds the RTL with the design's own defines, at revision
0. It was not kept, and draw 31 stays a survivor of the release draw.

