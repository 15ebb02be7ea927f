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

Survivors still without a test that catches them:

======  ====================================================================  ==========================================
Draw    Mutant                                                                 Why the bench misses it
======  ====================================================================  ==========================================
7       ``trp_regs``: the read of ``RESYNC_LIMIT`` never selected               no run reads that register back
15      clock of the configuration group's gate inverted                       zero-delay simulation captures the same
                                                                               value on either edge
25      ``trp_calendar``: ``sweep_armed`` inverted                             the sweep still ends inside the window
29      ``trp_calendar``: bit 3 of the line whose valid bit clears on send     no booking stands eight lines ahead when a
        inverted                                                               line is sent and is read before rebooking
94      ``trp_regs``: clear value of the acknowledge toggle inverted           the bridge ignores an answer while idle
109     ``trp_axi_bridge``: ``bresp`` update with ``bready`` stuck at 1         bresp is already OKAY in that cycle
======  ====================================================================  ==========================================

These are the next tests to write: a read-back of every configuration field,
a booking pattern that keeps a line eight ahead of every sent line booked,
and response data checked on the first access after each handshake reset.
