==========================================
Release 1.6: function revision 2
==========================================

Release 1.6 mends three faults of revision 1's function, lays out the base
and derivative B again from the sources and signs both off at both grades.
This record gives the cases that showed each fault, the trial layouts in a
working folder, the power cap's new basis and the release run S15. The runs
were made on 2026-12-25; the log lines below are copied from their output.

Faults and their cases
======================

Each case was run on the sources of revision 1 (886fa81, release 1.5) and
on revision 2. The rate and drain cases are runs of the second bench, the
reset case is the reset spread check (``make reset-spread``).

=====================================  =================================================  ===================================
Case                                   Revision 1                                         Revision 2
=====================================  =================================================  ===================================
``+test=rate``, depth 6                49,885 issued in 50,000 cycles (997.7 per          50,000 in 50,000 (1000.0), backlog
                                       1000), backlog 7 then 122                          flat
``+test=rate``, depth 10               994.4 per 1000, backlog 18 then 249                1000.0 per 1000
``+test=backward``                     all 31 booked lines sent as zero                   every booked mask at its line
``+test=forward``, J = 165, 178, 190   the booking 200 - J lines ahead never sent         sent at its line
``+test=alias``                        ``BOOKED`` 2, one mask sent at the earlier line    outcome 3, ``HORIZON`` 1
Reset spread, ``axi_rst_n``            15 torn writes in 400 trials                       0 in 400
Reset spread, ``rst_n``                14 OKAY reads with a torn word in 400 trials       0 in 400
Main bench workload, 13,200 lines      52,110 issued in 52,182 cycles (998)               52,202 in 52,174 cycles (1000)
=====================================  =================================================  ===================================

The torn writes under ``axi_rst_n`` lost data bits (``access_wdata[4]`` and
``[13]`` cleared early gave 0x9183 for 0xb193), dropped a byte lane
(``access_wstrb[1]``) or landed on a register that was not addressed
(``access_addr[2]`` early sent a write for 0x030 to 0x020, ``BAR``). Under
``rst_n`` the torn reads answered OKAY with bits of their register already
at its reset value (``EJECT_MASK`` 0xf36e for 0xe36e). On revision 2 the
same draws apply cut writes whole (66 of 400) or not at all, and answer
reads with SLVERR or the whole word.

The window's queue went from four entries to six first, as the fault's
trial had it, and then to eight after the design review's cycle model
(row R6-1): with six entries only three stand ready, and a cycle in which
four slots leave starts no read, which cost 0.9% at depth 10 with jittered
falls in the model. With eight the model reads 1.000 with four objects a
line at both depths.

Layout trials
=============

L23 to L28 are ``make layout`` (the base) and ``make b-layout`` (B) on
successive states of the revision 2 RTL, in the working folder, each about
four minutes to GDS. Setup is the ECO stage's figure at the slow corner at
6.5 ns, hold at the fast corner.

====  ========================================  ==================  ==================  =========================================
Run   RTL                                       ECO stage before    ECO stage after     Outcome
====  ========================================  ==================  ==================  =========================================
L23   queue 6, range clear, lookups in place    +0.213              +0.182              refused (below its start), stopped
L24   lookups by line number                    +0.049              +0.050              +0.053 at sign-off, worst path
                                                                                        ``valve_ready`` to ``u_drain.dr_sent``
L25   sent flag from the line buffer            +0.074              -0.090              refused
L26   booked line looked up a cycle early       +0.240              +0.243              base closed; power 111.69 mW at 6.5 ns
BL3   the same, B                               +0.245              +0.146, hold -0.07  refused; routed input kept (below)
L27   queue 8, furthest-booking flag            +0.214              +0.223 (hold        base closed
                                                                    +0.070)
BL4   the same, B                               +0.071              +0.182 (hold        B closed
                                                                    +0.068)
====  ========================================  ==================  ==================  =========================================

In L23 the lookup of the booked line passed through the range clear's 256
per-line terms and a 256-to-1 multiplexer into the classification, and from
there into the drain's forwarded word and ``valve_data``. L24 takes the
clear of the one line looked up from its own number, which shortened that
path but left ``valve_ready`` to ``dr_sent`` at +0.053 ns at sign-off, since
the sent-line clear waited for a 32-bit OR of the loaded word. L25 keeps a
flag per buffer slot instead. L26 looks the booked line up a cycle early,
from the fit's stage 11, applies the clear of the booking's own cycle to
the registered result and takes a booking of the same line in the cycle
before as made; the classification then no longer waits for the array.

In BL3 the ECO stage's area recovery removed 552 hold and 1,650 repair
buffers, the routed result read -0.218 ns, and its mend changed 2,620 cells
and left hold at -0.071 ns. The stage now keeps its routed input when its
result ends worse than it started and it made no functional edit, and says
so (``ECO: recovery refused``); BL3 was written that way. BL4 and L27 passed
the stage normally.

The synthesized netlist grew from 45,166 cells (revision 1) to 49,939
(revision 2, 7,309 registers): the calendar from 4,489 to about 7,000
cells for the range clear and the early lookup, the window by the four
queue entries. The placed design of L27 has 62,406 cells before fill.

Power on the longer workload
============================

The sign-off's power check runs the workload test on the final netlist and
averages over the whole run. On the 800-line workload the block was busy for
about a quarter of the run, on the 13,200-line one for about four fifths.
Release 1.5's derivative B was rebuilt from a worktree of 0678e6f (DEF
checksum equal to BS1's) and measured by the same check on both workloads:

==============================  ==============  ==============  ==============  ==============
Figure (typical, mW)            7.0 ns, 800     7.0 ns, 13,200  6.5 ns, 800     6.5 ns, 13,200
==============================  ==============  ==============  ==============  ==============
Total                           40.00           103.95          43.08           111.95
Macros                          13.55           41.96           14.60           45.19
Sequential                      17.10           40.30           18.41           43.40
Clock network                   6.36            13.78           6.85            14.84
Workload length (cycles)        13,381          62,981          13,381          62,981
==============================  ==============  ==============  ==============  ==============

On the long workload release 1.5's B passed every check of the bench but
the throughput (998 per 1000). The caps of design review row SG-2 keep their
margin over these figures (row R6-9): 111.7 mW at 7.0 ns and 119.5 mW at
6.5 ns. L26 drew 111.69 mW at 6.5 ns on the base outline.
