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
