==========================================
Release 1.7: function revision 3
==========================================

Release 1.7 mends one fault of revision 2, lays out the base and derivative
B again from the sources and signs both off at both grades. This record
gives the case that showed the fault, the trial layouts in the working
folder and the release run S17 (runs/signoff-s17.rst). The runs were made
on 2026-12-26; the log lines below are copied from their output.

Fault and its case
==================

After a stop of the whole line that puts the next reference 2^19 + k lines
after p + 1, the drain jumps back by 2^19 - k - 1 lines, and a booking that
lay d > k lines ahead of the old pointer then lies 2^19 lines or more ahead
of the new one. The calendar tested the furthest booking with
``~far_ahead[19] & (far_ahead >= 512)``, read such a booking as one behind
the pointer, cleared nothing and dropped its furthest-booking register in
the same cycle. The stale valid bits kept lap bits that the new pointer
meets every 512 lines, so each mask was sent 2^19 lines after its own line.
Revision 3 takes ``far_ahead`` unsigned, and the register drops when the
pointer reaches the line (bb590a4).

The case is ``extra_backward_wrap`` in the second bench's ``+test=backward``:
20 pairs booked for lines 0x013E5 to 0x01479 with the drain at 0x013BA, a
stop of 2^19 + 35 lines (modelled by the descriptors' timestamps, since the
drain moves only on transfers and the idle flush needs 2^20 cycles), the
jump back to 0x813DE, 20 pairs after it and 600 words. Its uppers after the
stop are sent only once the stop is over, because their ages from the lowers
before it would wrap and retire them as too old.

=====================================  =================================================  ===================================
Run                                    Revision 2 (fd41c2a)                               Revision 3 (bb590a4)
=====================================  =================================================  ===================================
``+test=backward``, Verilator          four cases pass; ``extra_backward_wrap`` FAIL      five cases pass
                                       (15 errors)
``+test=backward``, the simulator      ``BENCH FAIL (15 errors)``                         ``BENCH PASS``
Line 0x813E6                           ``06000000`` (the mask booked for 0x013E6)         ``00000000``
=====================================  =================================================  ===================================

Revision 2 sends a stale mask at 15 lines, 0x813E5 and 0x813E6 among them::

  ERROR cycle 16485: valve word 29 (line 813e6) is 06000000, expected 00000000

The five pairs after the stop that book the alias lines of old bookings have
the old pairs' positions and so their masks, which would hide an OR, and no
booking after the stop lies a lap from an old one, so the case shows the
fault on the 15 alias lines without a new booking only. ``make bench-ci`` on
revision 3 gave the bench 16 of 16, coverage 99.7% and 98.6%, and the mutant
draw 29 of 30 and 19 of 20 with the survivors 27 and 97 answered before.

Layout trials
=============

====  ====================================  ==================  ==================  =========================================
Run   Layout                                ECO stage before    ECO stage after     Outcome
====  ====================================  ==================  ==================  =========================================
L29   base, revision 3                      \-                  \-                  stopped at global placement, FLW-0061
BL5   B, revision 3                         \-                  \-                  stopped at global placement, FLW-0061
L30   base, with the reset tree mend        +0.181, hold        +0.284, hold        closed; sign-off slack +0.285 /
                                            +0.046              +0.075              +0.075 ns at 6.5 ns
BL6   B, the same                           +0.234, hold        recovery refused    routed input kept; sign-off slack
                                            +0.067              (hold +0.001)       +0.234 / +0.067 ns at 6.5 ns
====  ====================================  ==================  ==================  =========================================

Synthesis of revision 3 gave 50,218 cells against revision 2's 49,932, and
it mapped the core reset synchronizer's OR as a NOR2 and an inverter, so
the reset tree's search found no OR gate::

  [ERROR FLW-0061] Reset synchronizer u_core_reset: stages[1] drives no OR gate.

The search now takes a NOR2 that drives one inverter alone, with the tree
from the inverter's output, and the report's test sees the error on a gate
of the wrong polarity (9edaf3b). L30 and BL6 then ran to GDS in about four
minutes each. Setup is the ECO stage's figure at the slow corner at 6.5 ns,
hold at the fast corner. In BL6 the stage's area recovery ended with hold at
+0.001 ns at the fast corner, so it kept the routed input and its repair
buffers (``ECO: recovery refused, fails hold at fast``). The sign-off's
slack group (``--only slack,electrical``) passed on both, and S17's clean
checkout rebuilt both layouts with the DEF checksums of L30 and BL6.
