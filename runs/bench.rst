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
