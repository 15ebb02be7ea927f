=========================
Sitges-TRP interface
=========================

This is what the chip sees of ``sitges_trp``: its ports, its registers and what
happens when two requests meet on one address or resource. The function behind
them is in the specification (the Sitges-TRP specification).

Ports
=====

Every output comes from a flop through a buffer, and no input reaches an output
through logic alone. Budgets count from the mean clock arrival at the port
registers.

=================  ===  =====  ===========  =====  ==============================================
Port               Dir  Width  Clock        Edge   Function
=================  ===  =====  ===========  =====  ==============================================
``clk``            in   1                   north  core clock, 7.0 ns
``axi_clk``        in   1                   north  AXI4-Lite clock, 14.0 ns, aligned with ``clk``
``rst_n``          in   1      async        north  core reset, low active
``axi_rst_n``      in   1      async        north  bridge reset, low active
``up_valid``       in   1      ``clk``      west   upper descriptor valid
``up_ready``       out  1      ``clk``      west   upper descriptor ready
``up_data``        in   64     ``clk``      west   upper descriptor
``lo_valid``       in   1      ``clk``      west   lower descriptor valid
``lo_ready``       out  1      ``clk``      west   lower descriptor ready
``lo_data``        in   64     ``clk``      west   lower descriptor
``raw_in``         in   96     ``clk``      west   raw-line bus in
``raw_out``        out  96     ``clk``      east   raw-line bus out, two cycles later
``valve_valid``    out  1      ``clk``      east   valve word valid
``valve_ready``    in   1      ``clk``      east   valve driver takes the word
``valve_data``     out  32     ``clk``      east   one bit per valve, bit 0 at ``valve_x0``
``s_axi_awvalid``  in   1      ``axi_clk``  north
``s_axi_awready``  out  1      ``axi_clk``  north
``s_axi_awaddr``   in   12     ``axi_clk``  north
``s_axi_awprot``   in   3      ``axi_clk``  north  ignored
``s_axi_wvalid``   in   1      ``axi_clk``  north
``s_axi_wready``   out  1      ``axi_clk``  north
``s_axi_wdata``    in   32     ``axi_clk``  north
``s_axi_wstrb``    in   4      ``axi_clk``  north
``s_axi_bvalid``   out  1      ``axi_clk``  north
``s_axi_bready``   in   1      ``axi_clk``  north
``s_axi_bresp``    out  2      ``axi_clk``  north  OKAY (0) or SLVERR (2)
``s_axi_arvalid``  in   1      ``axi_clk``  north
``s_axi_arready``  out  1      ``axi_clk``  north
``s_axi_araddr``   in   12     ``axi_clk``  north
``s_axi_arprot``   in   3      ``axi_clk``  north  ignored
``s_axi_rvalid``   out  1      ``axi_clk``  north
``s_axi_rready``   in   1      ``axi_clk``  north
``s_axi_rdata``    out  32     ``axi_clk``  north
``s_axi_rresp``    out  2      ``axi_clk``  north  OKAY (0) or SLVERR (2)
``scan_en``        in   1                   north  scan shift enable
``scan_mode``      in   1                   north  test mode, holds reset synchronizers released
``scan_in``        in   8                   south  scan chain inputs
``scan_out``       out  8                   south  scan chain outputs
=================  ===  =====  ===========  =====  ==============================================

Port timing
-----------

============================  ===========  ===========  ============
Ports                         Clock        Input delay  Output delay
============================  ===========  ===========  ============
``up_*``, ``lo_*``            ``clk``      2.8 ns       2.8 ns
``valve_*``                   ``clk``      3.2 ns       3.2 ns
``raw_*``                     ``clk``      3.5 ns       3.5 ns
``s_axi_*``                   ``axi_clk``  6.3 ns       6.3 ns
``scan_*`` in ``func``        ``clk``      3.5 ns       3.5 ns
every port in ``scan_shift``  40 ns        10 ns        10 ns
============================  ===========  ===========  ============

Inputs are driven by sg13g2_buf_4 (sg13g2_buf_8 on the clocks), outputs load
10 fF (20 fF on ``raw_out``).

Handshakes
----------

``up_*``, ``lo_*`` and ``valve_*`` are valid/ready links: a transfer happens in
a cycle with both high. The sender holds valid and data until the transfer.
Ready may fall without a transfer. The block never makes ``valve_data`` change
while ``valve_valid`` is high.

AXI4-Lite follows the protocol with one access in flight. The bridge waits
for both AW and W before it takes a write (``awready`` and ``wready`` rise
together for one cycle). When a write and a read are both waiting in one cycle,
the write is taken first. The choice is made at the edge at which the bridge
is idle, so a write whose AW and W were not both valid there waits for a read
taken there. A response waits for its ready, and the next access is
taken only after it. While ``s_axi_bvalid`` is low, ``s_axi_bresp`` reads OKAY, and while
``s_axi_rvalid`` is low, ``s_axi_rdata`` reads zero and ``s_axi_rresp`` OKAY.

After the core's reset synchronizer releases, the reset sweep takes 257
cycles, and ``up_ready`` and ``lo_ready`` rise within four cycles after it
ends, so no earlier than 258 and no later than 266 ``clk`` cycles after the
first ``clk`` edge that sees ``rst_n`` high.

Registers
=========

Addresses are byte addresses of 32-bit registers, and bits [1:0] are ignored.
``STATUS`` is answered by the bridge and is always available. Every other
address, listed or not, is decoded in the core and completes with SLVERR, read
data zero and writes dropped, while the bridge sees the core in reset. Writes
honour ``wstrb`` byte by byte. Writes to read-only registers and accesses to
unlisted addresses complete with OKAY, have no effect and read zero. Bits
outside the listed fields read zero and ignore writes.

======  =================  ======  ===========  ========================================================
Offset  Name               Access  Reset        Fields
======  =================  ======  ===========  ========================================================
0x000   ``ID``             RO      0x54525031   block identifier
0x004   ``STATUS``         RO      \-           [0] core in reset (as the bridge sees it)
0x008   ``PARAM``          RO      \-           [3:0] ``WINDOW_DEPTH``, [7:4] claim lag K (5),
                                                [8] reset sweep running, [9] drain bound,
                                                [15:12] function revision (0 in releases 1.2 and
                                                1.3, 1 in releases 1.4 and 1.5, 2 in release 1.6,
                                                3 in release 1.7)
0x010   ``FALL``           RW      0x0002_0028  [11:0] ``fall_lines``, [23:16] ``fall_tol``
0x014   ``DRIFT``          RW      0x0000_0000  [15:0] ``drift_x``, signed Q12.4
0x018   ``WEIGHTS``        RW      0x0008_0808  [5:0] ``w_drift``, [13:8] ``w_time``, [21:16] ``w_area``
0x01C   ``MATCH_LIMIT``    RW      0x0000_03FF  [9:0] ``match_limit``
0x020   ``BAR``            RW      0x0000_0200  [15:0] ``bar_ratio`` Q8.8, [31:16] ``grav_k``
0x024   ``WIDTH``          RW      0x0040_0100  [15:0] ``len_k``, [31:16] ``thick`` Q12.4
0x028   ``VALVE_X0``       RW      0x0000_0000  [15:0] ``valve_x0``, Q12.4
0x02C   ``VALVE_SCALE``    RW      0x0000_0100  [15:0] ``valve_scale``
0x030   ``EJECT_MASK``     RW      0x0000_FFFE  [15:0] ``eject_mask``, one bit per reject class
0x034   ``BAR_LEAD``       RW      0x0000_0000  [19:0] ``bar_lead``, lines
0x038   ``RESYNC_LIMIT``   RW      0x0000_0010  [11:0] ``resync_limit``, lines
0x03C   ``IDLE_LIMIT``     RW      0x0010_0000  [31:0] ``idle_limit``, cycles, at least 64
0x040   ``UPPER_COUNT``    RO      0            accepted upper descriptors
0x044   ``LOWER_COUNT``    RO      0            accepted lower descriptors
0x048   ``MATCHED``        RO      0            issued lower objects that matched
0x04C   ``UNMATCHED``      RO      0            issued lower objects that did not
0x050   ``BOOKED``         RO      0            predictions written to the calendar
0x054   ``LATE``           RO      0            predictions too late to book
0x058   ``HORIZON``        RO      0            predictions past the calendar horizon
0x05C   ``RESYNCS``        RO      0            drain pointer jumps
0x060   ``SKIPPED_LINES``  RO      0            lines passed over by forward jumps
0x064   ``FLUSHED``        RO      0            upper objects discarded by the idle flush
0x068   ``TRACK_COUNT``    RO      0            track records written; the next index is [7:0]
0x06C   ``MIN_WIDTH``      RW      0x0000_0000  [7:0] ``min_width``, whole pixels (revision 1 on)
0x080   ``TRACK_INDEX``    RW      0            [7:0] record to read
0x084   ``TRACK_LO``       RO      \-           fetches record ``TRACK_INDEX``, returns [31:0]
0x088   ``TRACK_HI``       RO      0            [63:32] of the record that ``TRACK_LO`` fetched
======  =================  ======  ===========  ========================================================

The function revision in ``PARAM`` [15:12] tells the host which function a
die carries. Revisions are numbered by function across the product line, so
a number means the same function on every chip that holds the block. The
field reads 0 on the layouts of releases 1.2 and 1.3. It reads 1 on release
1.4, the base's metal fix, and on release 1.5's derivative B. It reads 2 on
both layouts of release 1.6, the base and derivative B, which carry
revision 2 in full, and 3 on both layouts of release 1.7, which carry
revision 3 in full (specification, section "Derivative B"). A later function
change on either chip takes the next number that neither chip has used, so
one host table serves both chips. For example, a fix made on derivative B
alone would be revision 4, and the base's next fix would then be revision 5.
A metal fix sets the field by moving tie connections alone (specification,
section "ECO readiness").

Configuration registers should be written with the block empty. The host
sees that as ``LOWER_COUNT`` equal to ``MATCHED`` plus ``UNMATCHED`` and the
last track record written (``TRACK_COUNT`` equal to ``MATCHED``). Idle links
are not enough, because a lower object that was taken shortly before can
still be in the match or fit pipeline. Each pipeline stage reads the current
value, so a change in mid-traffic applies to the objects that reach each
stage after it.

That view leaves out the calendar and the drain, which keep running. A new
``bar_lead`` applies to the reference of each lower object issued after the
write, and the drain's pending reference stays until the next issue renews
it. A new ``resync_limit`` applies at the next accepted transfer. Bookings
already made stay in the calendar. When a lower ``bar_lead`` or
``resync_limit`` makes the drain jump back, they stay and are sent at their
lines, unless the jump would leave one of them 512 lines or more ahead, and
when a higher ``bar_lead`` makes it jump forward, only those for the lines it
passes over are dropped (specification, section "Calendar and valve
drain").

Ejection and outcome
--------------------

A matched pair is to be ejected when its class's bit of ``eject_mask`` is
set and its valve mask is not zero. Revision 1 adds a width rule, so that a
pair must also be at least ``min_width`` pixels wide at the bar
(``wb >= 16 * min_width``, with ``wb`` the projected width in Q12.4, as in
the specification, section "Revision 1, minimum width for ejection"). A pair
to be ejected is classified as booked, late or past the horizon, gets that
outcome (1, 2 or 3) in its track record and counts in ``BOOKED``, ``LATE``
or ``HORIZON``. Any other matched pair gets outcome 0 and counts in none of
the three. Every matched pair counts in ``MATCHED`` and ``TRACK_COUNT``.

=========================  =====================================  =========================================
Item                       Revision 0 (releases 1.2 and 1.3)      Revision 1 (release 1.4, derivative B)
=========================  =====================================  =========================================
``PARAM`` [15:12]          0                                      1
Address 0x06C              unused, reads zero, ignores writes     ``MIN_WIDTH``, [7:0] written with
                                                                  ``wstrb[0]``, reset 0
Pair to be ejected         class bit set, valve mask not zero     class bit set, valve mask not zero,
                                                                  ``wb >= 16 * min_width``
Narrow pair                no width rule                          outcome 0, no ``BOOKED``, ``LATE`` or
(``wb < 16 * min_width``)                                         ``HORIZON`` count
``min_width`` 0            \-                                     function of revision 0
=========================  =====================================  =========================================

The width is compared in sixteenths of a pixel, so a pair exactly as wide
as the minimum is ejected. With ``MIN_WIDTH`` at 52, a pair of ``wb`` 832
(52.0 pixels) is ejected and one of 831 is not. A host that serves both
revisions reads ``PARAM`` first. On a revision 0 die 0x06C is an unlisted
address, so a write there completes with OKAY and has no effect.

Revision 2 keeps revision 1's registers and width rule and changes the
drain, the window's refill and the handshake:

==================================  ==================================  ==================================
Item                                Revision 1 (releases 1.4, 1.5)      Revision 2 (release 1.6)
==================================  ==================================  ==================================
``PARAM`` [15:12]                   1                                   2
Backward drain jump                 clears every booking                keeps every booking
Forward drain jump                  drops the lines passed over, or     drops the lines passed over
                                    every booking once 255 lines or
                                    more are left to clear
Booking of a line held a lap later  \-                                  outcome 3, counts in ``HORIZON``
Issue rate, dense traffic           below one object a cycle            one object a cycle
Access cut by a reset               can be applied with a torn          applied whole or not at all
                                    payload or answered with a torn
                                    word
==================================  ==================================  ==================================

A line is held a lap later when its calendar line still holds the booking of
the line 256 after it, which only a backward jump leaves. A backward jump
that would leave the furthest booking 512 lines or more ahead, and a forward
jump over 512 lines or more, clear every booking in both revisions
(specification, section "Calendar and valve drain").

Revision 3 keeps revision 2 and changes one case of the drain, a backward
jump that wraps. It follows a stop of the whole line that puts the next
reference 2^19 lines or more after p + 1, so that the signed difference
(p + 1) - ref has wrapped:

==================================  ==================================  ==================================
Item                                Revision 2 (release 1.6)            Revision 3 (release 1.7)
==================================  ==================================  ==================================
``PARAM`` [15:12]                   2                                   3
Booking that a wrapped backward     kept, and its mask is sent 2^19     cleared with every other booking
jump leaves 2^19 lines or more      lines after its own line
ahead of the pointer
==================================  ==================================  ==================================

The specification, section "Calendar and valve drain", gives the rule and
an example.

Where requests meet
===================

==============================================================  ==================================================================
Case                                                            Outcome
==============================================================  ==================================================================
Object table, ingress write and read of one entry in one cycle  Cannot happen: an entry becomes readable in the cycle after its
                                                                write.
Calendar, booking and drain read of one line                    The drain's read waits one cycle; a booking for a line already
                                                                read ahead is also ORed into the drain's line buffer.
Calendar, two bookings for one line                             Both masks are ORed in, in pipeline order.
Calendar, booking into a free line                              The word is written whole (no valid booking in the line).
Calendar, line held for a later lap                             No booking is made; outcome 3, counted in ``HORIZON``.
Track table, host read meets a record write to its entry        The read is retried one cycle later, so it returns the new record.
Track table, host read in the reset sweep                       A record that the sweep has not yet cleared (it clears one index a
                                                                cycle, from 0) reads its content from before the reset, and a read
                                                                that meets the sweep's write of its entry is retried as above.
                                                                After the sweep every record reads zero.
AXI, write and read waiting together                            The write is taken first.
AXI, access outstanding at a core reset                         Completes with SLVERR, read data zero.
AXI, access to a core register while the core is in reset       SLVERR, read data zero, write dropped.
AXI, ``STATUS`` read at any time                                OKAY with the current state.
``valve_ready`` low for many lines                              The word is held; after acceptance the pointer resyncs to the
                                                                newest reference as the specification says.
Ingress while its table is full                                 Ready is low; nothing is dropped.
Lower object while the window waits for its candidates          The object waits at the head; ``lo_ready`` falls only when the
                                                                lower table fills.
Core reset in mid-traffic                                       Everything in the tables and pipeline is lost; the drain binds
                                                                again on the first lower object after the sweep.
==============================================================  ==================================================================
