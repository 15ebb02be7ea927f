=========================
Sitges-TRP specification
=========================

Sitges-TRP is the free-fall trajectory predictor of the optical chute sorter's
vision ASIC. Two line-scan camera rows look across the chute at different
heights. Every object that falls past the upper row is seen again by the lower
row a fixed number of lines later. The block pairs each lower-row object with
the upper-row object it fell from, fits the fall, predicts where and when the
object crosses the ejector bar, and books the valve pulses for that line in an
ejection calendar that the valve driver drains one line at a time.

The block is one flat IHP SG13G2 macro, ``sitges_trp``, with seven
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs, closed at 6.5 ns at the slow
corner (1.08 V, 125 C) with 5% OCV, and for hold at the fast corner as well.
It is signed off at 7.0 ns (142.9 MHz, the mission's grade) and at 6.5 ns
(153.8 MHz) on the same layout. Derivative B carries the same function in a
second layout for another chip (section "Derivative B").
Port names, registers and the outcome of every collision are in the interface
description (the Sitges-TRP interface description). This document gives the function bit-exactly,
so that the Python reference model and the netlist
agree on every output word.

.. contents::
   :local:
   :depth: 1

Data formats
============

Every descriptor is a 64-bit word.

========  =======  ==============================================
Bits      Field    Format
========  =======  ==============================================
[63:44]   ``t``    timestamp, 20-bit camera line count (wraps)
[43:28]   ``x``    centroid across the chute, unsigned Q12.4 pixels
[27:12]   ``a``    area, unsigned pixels
[11:4]    ``o``    orientation, 8-bit binary angle (256 = full turn)
[3:0]     ``c``    reject class
========  =======  ==============================================

Arithmetic follows these rules everywhere:

* Timestamps are modulo 2\ :sup:`20`. The age of upper object U seen from lower
  object L is ``age = (t_L - t_U) mod 2^20`` read as a signed 20-bit number.
* ``>>`` on a signed value is an arithmetic shift, so every product truncates
  toward minus infinity. ``>>`` on an unsigned value truncates.
* ``sat(v, lo, hi)`` clamps to the range. Costs are 10-bit and saturate at
  1023.
* Arrival line and valve indices round half up: ``(v + 2^(k-1)) >> k``.
* ``msb(v)`` is the index of the highest set bit of v, and 0 for v of 0 or 1.

The configuration registers named in ``this_font`` below are described in the
interface description. Each is read as an unsigned number unless noted.

Normal operation
================

Ingress and object tables
-------------------------

Each view has an ingress unit and an object table. A descriptor accepted on
``up_valid``/``up_ready`` (or ``lo_*``) is registered at the pins and written
into its view's table one cycle later. A table is a 256-entry FIFO of 64-bit
words on two macros side by side (low word in one, high word in the other).
Port A of both macros is the ingress write, port B the read. An entry is read
only from the cycle after its write, so the two ports never meet on one
address in one cycle.

The lower table is a plain FIFO. An upper entry stays reserved from its write
until its object retires from the window, because the idle flush (below) may
read it again. An entry is freed once its object and every older one have
retired, so the traffic must keep fewer than 255 upper objects between
acceptance and that point. ``up_ready`` and ``lo_ready`` fall when a table
cannot take two more descriptors, so a descriptor accepted in the cycle that
ready falls still has room.

Timestamps within a view must not decrease. The configuration must satisfy
``fall_tol < fall_lines``, ``fall_lines - fall_tol >= 2`` and
``fall_lines + fall_tol <= 4095``, and every upper descriptor must reach the
block more than ``fall_lines - fall_tol`` lines before any lower descriptor
that can be its partner. (The upper row sees an object ``fall_lines`` lines
before the lower row, so this only bounds the extractors' latency.) In cycles
the block needs only that each such upper descriptor is accepted in an earlier
cycle than the lower descriptor.

The window
----------

The window is a register set of ``WINDOW_DEPTH`` (D) upper objects, slot 0
the oldest. Behind it a prefetch queue of eight entries is filled from the
upper table in the background. Window and queue form one shift structure: in
one cycle any set of slots can leave the window, the remaining slots close up
in order toward slot 0, and the freed tail slots are filled in order from the
queue.

The table takes one read a cycle, and a read reaches the structure three
cycles after it starts (the macro, the table's registered read data, then the
slot). A read starts only while the structure has room for it and for the
two reads that may still be on their way, counted on the valid bits of the
cycle, before its departures. Three of the eight queue entries are therefore
kept for the read and the two in flight, and up to five stand ready behind
the window. At most four too-old slots leave in one cycle, besides a claimed
one; a head with more too-old slots waits a cycle while the rest leave. A
head that retires several slots at once therefore still finds the window
refilled from the ready entries. The rate this gives is in section
"Throughput".

Lower objects are numbered in issue order, L\ :sub:`0`, L\ :sub:`1`, ...
Only the object at the head of the lower table can issue. In every cycle in
which L\ :sub:`n` is at the head, each window slot retires whose object is

* too old for L\ :sub:`n`: ``age > fall_lines + fall_tol``, or
* marked as claimed.

A slot is marked as claimed when the match result of L\ :sub:`n-K` names its
object. The result of L\ :sub:`n-K` is applied when L\ :sub:`n` reaches the
head, before that cycle's retirement. K, the claim lag, is fixed at 5 by the
pipeline (see `Claim lag`_). A lower object that did not match applies no mark.
A claimed slot therefore leaves the window K issues after its claim, wherever
it stands; an unclaimed slot that is not too old stays.

L\ :sub:`n` issues in the first cycle in which, after that cycle's retirement
and refill, the window is full (D valid slots) or every upper object accepted so
far is in the window (table, read pipeline and queue empty). By the latency
rule above, every upper object that can be a candidate of L\ :sub:`n` has
been accepted by then, so the window that L\ :sub:`n` is scored against is
exactly

    W\ :sub:`n` = the first D upper objects, in arrival order, that have not
    retired by the issue of L\ :sub:`n`,

whatever the cycle spacing of the traffic. Objects of W\ :sub:`n` that arrived
later than L\ :sub:`n` are too young to be candidates and do not change the
result, so the model may include or omit them as long as it keeps the first
D rule. Objects claimed by L\ :sub:`n-K` and earlier have retired by then,
so at most K-1 slots of W\ :sub:`n` hold claimed objects, and at least D-K+1
slots are usable candidates. With D = 8 and K = 5 that is four.

The window holds the oldest candidates. When the traffic puts more candidates
in range than there are usable slots (objects per line times ``2 fall_tol + 1``
above D-K+1), a lower object whose partner stands beyond the window misses it,
and the partner then occupies a slot until it is too old. Dense traffic must
therefore run with a narrow tolerance. At ``WINDOW_DEPTH`` 6 the bench's
workload (four objects per line, ``fall_tol`` 1) matches 50,846 of 52,801
lower objects in the model, 50,610 of them to their true partner; with
``fall_tol`` 3 it matches 11,064, and 324 to their true partner. This is a limit of the planned window depth,
not a fault of the rule, and the depth is set by the size target.

Scoring
-------

Each slot i of W\ :sub:`n` holds upper object U\ :sub:`i`. Its cost unit
computes, with L = L\ :sub:`n`::

    age_i  = (t_L - t_Ui) mod 2^20, signed
    range_i = (fall_lines - fall_tol) <= age_i <= (fall_lines + fall_tol)
    e      = x_L - x_Ui - drift_x                       (signed, Q12.4)
    dterm  = min(|e| >> 4, 63)                          (whole pixels)
    tterm  = min(|age_i - fall_lines|, 63)
    amax   = max(a_L, a_Ui)
    s      = max(msb(amax) - 4, 0)
    aterm  = min(|a_L - a_Ui| >> s, 63)
    cost_i = min(((w_drift*dterm) >> 2) + ((w_time*tterm) >> 2)
                 + ((w_area*aterm) >> 2), 1023)

``drift_x`` is a signed Q12.4 value. ``aterm`` measures the area difference in
sixteenths of the larger area's power of two, which keeps the term a ratio
without a divider. Slot i is eligible when it holds an object, ``range_i``
holds and ``cost_i < match_limit``.

Match
-----

A slot is claimed when its object is the winner of one of the K-1 lower
objects before L\ :sub:`n` (older claims have retired, see above).
L\ :sub:`n` takes the eligible unclaimed slot with the least cost. Among
equal costs the oldest slot (lowest index) wins. If no slot qualifies,
L\ :sub:`n` is unmatched and is counted (``UNMATCHED``). An object is taken
at most once.

The comparisons are taken out of the loop. The last scoring stage registers,
for every pair i < j, ``le[i][j] = cost_i <= cost_j``, and each slot's
eligibility. Every slot carries its object's upper-table index ``id``. The
match stage keeps the indices of the last K-1 winners and evaluates::

    claim[i]    = OR over the last K-1 winners w of (id_i == w)
    beats(i, j) = (i < j) ? le[i][j] : !le[j][i]
    win[i]      = elig[i] & !claim[i] & AND over j != i of
                  (claim[j] | !elig[j] | beats(i, j))
    winner id   = id of the slot with win set (none if no slot)

The newest winner's index feeds the next object's claim bits in the next
cycle, so claim bits, comparison bits and the winner's data converge in this
one stage. The loop is single-cycle and has no multicycle exception. An idle
flush empties the list of winners. Indices are unique among the objects in
window and queue. A winner's index is compared with the next K-1 windows only;
the table could write that entry again in that time only if some 250 younger
upper objects retired meanwhile, which needs a jump of the lower timestamps
without an idle flush.

Claim lag
---------

The pipeline is issue (I), three scoring stages (S1 to S3) and match (M). The
result of L\ :sub:`m` is registered at the end of its M cycle, four cycles after
its I cycle, and reaches the issue side one cycle later. L\ :sub:`m+5` is at the
head no earlier than that cycle, so K = 5 is the least lag that works at one
object per cycle. A result must not be applied earlier even when the traffic
leaves time for it, because the window, and so the match, would then depend on
cycle spacing. Each result carries the claimed object's upper-table index;
indices are unique among the at most D + 8 objects in window and queue.

Fit and extrapolation
---------------------

A matched pair (U, L) enters the fit pipeline. Every step is exact::

    dt    = (t_L - t_U) mod 2^20                    (2 .. 4095 by the range rule)
    dx    = x_L - x_U                               (signed 17-bit, Q12.4)
    dth   = (o_L - o_U) mod 256, signed 8-bit
    r     = floor(65536 / dt)                       (fall velocity, row gaps per 65536 lines)
    vx    = (dx * r) >> 16                          (signed, Q12.4 pixels per line)
    w     = (dth * r) >> 8                          (spin, signed Q8.8 binary angle per line)
    g     = ((dt * dt) * grav_k) >> 16
    t2    = sat(dt * bar_ratio - g, 0, 2^20 - 1)    (time to the bar, Q12.8 lines)
    arr   = (t_L + ((t2 + 128) >> 8)) mod 2^20      (arrival line, rounded half up)
    xb    = sat(x_L + ((vx * t2) >> 8), 0, 65535)   (lateral position at the bar, Q12.4)
    ob    = (o_L + ((w * t2) >> 16)) mod 256        (orientation at the bar)
    ph    = ob mod 128;  if ph > 64 then ph = 128 - ph
    f     = 256 - ((ph * ph) >> 4)                  (|cos| of ob, 0 .. 256)
    len   = sat((a_L * len_k) >> 8, 0, 65535)       (object length, Q12.4)
    wb    = sat(((len * f) >> 8) + thick, 0, 65535) (projected width, Q12.4)
    left  = xb - (wb >> 1)                          (signed)
    right = xb + (wb >> 1)
    vfirst = (((left  - valve_x0) * valve_scale) + 32768) >> 16   (signed)
    vlast  = (((right - valve_x0) * valve_scale) + 32768) >> 16

``bar_ratio`` (Q8.8) is the distance from the lower row to the bar over the
row gap, the constant-velocity term, and ``grav_k`` shortens the time for slow
objects, which gravity has had longer to speed up. ``len_k`` is 4096 over the
object thickness in pixels and ``thick`` the thickness in Q12.4, so the
projected width is the length across the bar plus the thickness. ``valve_scale``
is 65536 over the valve pitch in Q12.4 units.

The valve mask has bits ``max(vfirst, 0)`` to ``min(vlast, 31)`` set, and is
zero when ``vlast < 0`` or ``vfirst > 31``.

Booking
-------

The pair is to be ejected when ``eject_mask[c_L]`` is set and the valve mask
is not zero. (Revision 1 adds a width condition, see section "Revision 1,
minimum width for ejection".) Its booking is classified against the lower
object's own drain reference ``ref = (t_L + bar_lead) mod 2^20`` and against the drain pointer p
in the cycle of the write::

    d_ref = (arr - ref) mod 2^20, signed
    d_p   = (arr - p)   mod 2^20, signed
    late    : d_ref < 2 + resync_limit   or  d_p < 2
    horizon : otherwise, d_ref > 255     or  d_p > 255
              or calendar line arr mod 256 holds line arr + 256
    booked  : otherwise

A booked prediction ORs its mask into calendar line ``arr mod 256``. Late and
past-horizon predictions are counted and not written. A calendar line holds
line arr + 256 only after a backward jump of the drain (section "Calendar and
valve drain"), and the booking that finds it so is not written, because the
calendar has one word for the two lines. In normal operation the
drain pointer stays within ``[ref, ref + resync_limit]`` of every recent lower
object, so the d_p terms never decide, and the outcome depends only on the
descriptors. (The model classifies by d_ref alone, and the bench keeps its
pointer in that band.)

Track table
-----------

Every matched pair writes one 64-bit record to the track table, round robin
at index ``TRACK_COUNT mod 256``:

========  ====================================================
Bits      Field
========  ====================================================
[63:44]   arrival line ``arr``
[43:28]   lateral position at the bar ``xb``
[27:16]   fall time ``dt``
[15:6]    match cost
[5:4]     outcome: 0 not to be ejected, 1 booked, 2 late, 3 past horizon
[3:0]     reject class ``c_L``
========  ====================================================

The host reads a record through ``TRACK_INDEX``, ``TRACK_LO`` and ``TRACK_HI``.
A read of ``TRACK_LO`` fetches both halves in one macro access, returns the low
word and holds the high word for the next read of ``TRACK_HI``, so a record
never tears.

Calendar and valve drain
------------------------

The calendar holds 256 lines of 32 valve bits on one macro. Port A belongs to
the fit pipeline, which writes with the valve mask as bit mask. Port B belongs
to the drain, which only reads. Beside the macro a register array keeps, for
each calendar line, a valid bit and the lap bit (bit 8) of the line whose
booking it holds. A booking for line L is held in calendar line
``L mod 256`` from its write until the drain sends line L or a forward jump
passes over L. A booking into a calendar line whose valid bit is clear writes
the whole word, and one into a calendar line that already holds line L ORs
its bits in. The drain sends line p's word when the calendar line is valid
with lap ``p[8]``, and zero otherwise. Sending line p clears the valid bit
only while its lap is ``p[8]``, so a booking for line p + 256 stays. No
clearing write to the macro is needed.

Every valid calendar line holds a booking for one of the 511 lines after the
pointer, so the lap bit tells which. A forward jump from p to ref passes over
lines p + 1 to ref - 1. In the cycle after the jump the calendar clears the
valid bit of every calendar line that holds one of them, and every booking
for a line at or after ref stays. In that cycle a booking and the drain's
read already see those lines as clear, and a booking made in it is kept. A backward jump passes over no line and
keeps every booking. After a backward jump of j lines a booking can lie up to
255 + j lines ahead of the pointer. When the drain reaches its calendar line
one lap earlier, it reads the other lap bit, sends zero and keeps the
booking. The lap bit tells only two laps apart, so whenever the furthest
booking lies 512 lines or more ahead of the pointer, which only a backward
jump can bring about (with a booking made in the jump's own cycle counted),
every valid bit is cleared in that cycle. That distance is the furthest
line minus p taken modulo 2^20, never as a signed number, so a booking that
a wrapped backward jump leaves 2^19 lines or more ahead counts as well. A
stop of the whole line that puts the next reference 2^19 + 35 lines after
p + 1 makes the drain jump back by 2^19 - 36 lines, and a booking that lay
100 lines ahead of the old pointer then lies 2^19 + 64 lines ahead of the
new one. Once a forward jump has carried the pointer past the furthest
booking, the line minus p also reads 512 or more, and the test clears what
the clear of the lines passed over drops in the same cycle. A forward jump
that passes over 512 lines or more, which leaves every booking behind the
new pointer, also clears every valid bit. The calendar keeps the furthest booked line for the
first test, and forgets it once the pointer reaches it or every valid bit is
cleared.

For example, with the drain at line 1000 and bookings for lines 1100 and
1250, the host lowers ``bar_lead`` by 20 and the next reference lies 20
lines behind the drain, beyond a ``resync_limit`` of 16. The drain jumps back
to line 980, and the two bookings, now 120 and 270 lines ahead, stay. For
line 994 the drain reads calendar line 226, which holds line 1250 with the
other lap bit, so it sends zero and keeps the booking. Both masks are sent at
their lines.

The drain pointer p is 20 bits. After each core reset the drain is unbound and
``valve_valid`` stays low. The first issued lower object binds it:
``p = t_L + bar_lead``. From then on the drain offers line p's word on
``valve_data`` with ``valve_valid`` high. The valve driver takes at most one
transfer per ejector line, and each accepted transfer moves p to p + 1.

Every issued lower object after the one that bound the drain renews the
reference ``ref = t_L + bar_lead``, from the second cycle after its issue. When
a transfer is accepted and a reference arrived since the previous accepted
transfer, the next pointer p + 1 is compared with the newest reference:

* if ``ref - (p + 1)`` is positive (the drain is behind, after a valve stall),
  p jumps forward to ref;
* if ``(p + 1) - ref`` exceeds ``resync_limit`` (the drain is ahead, after a
  long stop of the whole line, when the signed difference has wrapped), p
  jumps to ref.

A jump is counted in ``RESYNCS`` and the lines passed over in
``SKIPPED_LINES`` (a backward jump counts zero). The held word is
never changed while ``valve_valid`` is high, so a jump takes effect only once
the held transfer is accepted. The fit writes only lines from two to 255 ahead
of p (the d_p rule). To offer a word in every cycle the drain reads up to four
lines ahead (p+1 to p+4) into a small line buffer. After a jump
``valve_valid`` can stay low for up to four cycles while the buffer refills,
and a cycle longer for each matched pair whose arrival line meets the drain's
read. A booking for a line that
is already in the buffer is written to the macro as usual and also ORed into
the buffer, and a drain read that would meet a booking on one address waits a
cycle, so the two ports never meet on one address and the words sent are those
of the rules above.

Idle flush and timestamp wrap
-----------------------------

Ages are signed 20-bit differences, which are correct while the window holds
nothing older than 2\ :sup:`19` lines. A long pause of the lower link breaks
that. An idle counter counts cycles in which no lower object is in the lower
table, at the head or in the pipeline up to the match (the fit does not
count), and restarts at every lower object. Each time it reaches
``idle_limit`` it takes a mark of the upper table's write position. An upper
object written in the cycle of a mark counts as written after it. At the
second and every later mark of one idle period, the upper objects written
before the previous mark are discarded from window, queue and table and
counted in ``FLUSHED``; window and queue are then reloaded from the
oldest remaining entry, and the claim results still waiting to be applied are
dropped.

``idle_limit`` must exceed the longest fall time, in cycles, plus the
extractors' latency, and twice it must stay below 2\ :sup:`19` lines. A
discarded object has then waited longer than any fall, so it could only have
retired as too old, and discarding it changes no match. An object that arrives
during the pause is discarded only after it has waited a whole limit, so the
first objects after a pause are kept. A new ``idle_limit`` applies at once, so
a count already at or past it takes a mark in the next cycle.

Counters
--------

All counters are 32 bits, wrap, and clear at core reset. ``UPPER_COUNT`` and
``LOWER_COUNT`` count accepted descriptors, ``MATCHED`` and ``UNMATCHED`` the
issued lower objects, ``BOOKED``, ``LATE`` and ``HORIZON`` the classified
predictions of pairs to be ejected, ``TRACK_COUNT`` the records written.

Throughput
----------

The lower table issues one object per cycle when the window allows it, scoring
and match accept one per cycle, and the fit pipeline never stalls: its two
writes go to ports that nobody else writes. The sustained rate is one lower
object matched and extrapolated per cycle, 1000 per 1000 cycles, whatever
``WINDOW_DEPTH`` is. The main bench reads ``MATCHED`` and ``UNMATCHED`` at
both ends of a window of at least 50,000 cycles while the 13,200-line
workload runs, and divides the objects issued by the cycles between the
reads. The second bench's rate test (``+test=rate``) reads them the same
way over 50,000 cycles of dense traffic at ``WINDOW_DEPTH`` 6 and 10 and
needs at least 999 objects per 1000 cycles. Both read 1000. A head still
waits a cycle when more slots leave at once than stand ready, which traffic
with bursts of up to six objects a line can bring about: the review's cycle model of the
window (design review, row R6-1) gives 999.5 objects per 1000 cycles at
depth 10 for two to six objects a line, and 1000 at depth 6.

Revision 1, minimum width for ejection
======================================

Revision 1 lets the host keep pairs that are narrower than a set width at
the bar off the valves. It was first released as 1.4, a metal fix on the
layout of release 1.3, and as 1.5 in derivative B. From release 1.6 the
width rule is in the base layers of both layouts. The sections of "Normal
operation" hold with the eject rule below in place of the one in section
"Booking".

Function
--------

The register ``MIN_WIDTH`` holds one field, ``min_width``, in whole
pixels (interface description, section "Registers"). From revision 1 on the
pair is to be ejected when all three of these hold:

* ``eject_mask[c_L]`` is set,
* the valve mask is not zero,
* ``wb >= 16 * min_width``.

``wb`` is the projected width of section "Fit and extrapolation", in Q12.4,
so the width is compared in sixteenths of a pixel and a pair exactly as wide
as the minimum is ejected. With ``min_width`` 52, for example, a pair of
``wb`` 832 (52.0 pixels) is ejected and one of 831 is not. A width of 256
pixels or more (``wb`` of 4096 and up) passes every setting, and
``min_width`` 0 passes every pair, so at its reset value the register gives
revision 0's eject rule.

A pair that fails only the width rule is handled like a pair of a class that
is not ejected. Its track record is written with outcome 0, nothing is
booked, and it counts in none of ``BOOKED``, ``LATE`` and ``HORIZON``. It
still counts in ``MATCHED`` and ``TRACK_COUNT``. A pair that passes the width
rule is classified and booked as in section "Booking".

Register
--------

``MIN_WIDTH`` is the word at byte address 0x06C (word 0x01B). It is read and
write, resets to 0 with the core, holds its field in bits [7:0] and reads
zero in the others, which ignore writes. Like every register it honours the
byte strobes, so the field changes only on a write with ``wstrb[0]`` set.

The register has an address of its own rather than the free bits of
``EJECT_MASK``. A host may write those bits today, and from revision 1 on
that would then change the function. At revision 0 the address 0x06C is
unused, so it reads zero and ignores writes, and a host that writes
``MIN_WIDTH`` on a die of release 1.2 or 1.3 gets revision 0's function.

Pipeline placement
------------------

The fit pipeline registers ``wb`` at stage 9. A comparator reads that
register and ``min_width``, and its one-bit result is carried through
stages 10 and 11 (``s10_wide``, ``s11_wide``) to stage 12, where it gates the
class's eject-mask bit ahead of the mask-empty term::

    bk_eject = eject_mask[c_L] & s11_wide & ~mask_empty

No stage is added. The fit's latency, its rate of one pair per cycle and the
match loop are those of revision 0.

Configuration rule
------------------

``MIN_WIDTH`` follows the rule of every configuration register. It is written
with the block empty, which the host sees as ``LOWER_COUNT`` equal to
``MATCHED`` plus ``UNMATCHED`` and the last track record written
(``TRACK_COUNT`` equal to ``MATCHED``). Idle descriptor and AXI links do not
show that, because a lower object taken just before still has its match and
twelve fit stages ahead of it. A write in mid-traffic applies to the pairs
that reach the width compare at stage 9 after it.

Revision field
--------------

``PARAM`` [15:12] reads 1 at revision 1, 2 at revision 2 and 3 at revision
3. Releases 1.2 and 1.3 read 0. On release 1.4 the field was set to 1 by moving the net of
bit 12 from its tie-low to its tie-high cell (section "Metal revision"),
and the layouts synthesized from the sources take the value from synthesis.
A host that serves every revision reads the field first and writes
``MIN_WIDTH`` only from revision 1 on.

Revision 2
==========

Revision 2 keeps revision 1's registers and width rule and changes three
parts of its function. It is released as 1.6, in the base layers of both
layouts, and ``PARAM`` [15:12] reads 2. Everything else of revision 1
holds. The interface description, section "Ejection and outcome", lists
what a host sees of the change.

The window's prefetch queue has eight entries, three of them kept for the
read and the two in flight. A head that retires several slots at once
therefore still finds the window refilled, and the block issues one lower
object a cycle at every depth (sections "The window" and "Throughput").

A jump of the drain keeps every booking except those for the lines that a
forward jump passes over, and the calendar clears those lines all in the
cycle after the jump. After a backward jump a
calendar line can hold the line 256 later, and a booking for the earlier
line is then refused as past the horizon (sections "Booking" and "Calendar
and valve drain").

The toggle handshake flips no toggle in the edge at which its payload loads.
A reset that reaches only some flops before an edge can then tear a payload
but never announce it, so an access is applied whole or not at all (section
"Resets").

Revision 3
==========

Revision 3 keeps revision 2 and mends one test of the calendar. The
distance of the furthest booking from the drain pointer is taken modulo
2^20, so a backward jump that wraps, after a stop of the whole line of
2^19 lines or more, clears every booking that it leaves 2^19 lines or more
ahead (section "Calendar and valve drain"). Revision 2 read such a booking
as one behind the pointer, kept it, and sent its mask 2^19 lines after its
own line. Revision 3 is released as 1.7 and 1.8, in the base layers of
both layouts, and ``PARAM`` [15:12] reads 3. Nothing else changes.

Derivative B
============

Derivative B is the block's function laid out again for the product line's
second chip, where the block sits in a slot of another shape. In that chip
the camera front end and the two blob extractors lie south of the block, the
image-statistics block north of it, the valve driver east and the control
processor west. B was first released as 1.5 with revision 1, and it is
released as 1.6 with revision 2 and as 1.7 and 1.8 with revision 3.

B carries its function in its base layers. It is synthesized from the
sources in full with the frozen settings (``make b-synth``), as the base
is, and the sections "Normal operation", "Revision 1, minimum width for
ejection", "Revision 2" and "Revision 3" hold for B as they stand. The top module, ports,
modes and clocks are the base's. B's outline, pins, macro arrangement and
bus lane are those of release 1.5.

B has one layout, closed at 6.5 ns and signed off at both grades, under
``sitges_trp_b`` (142.9 MHz) and ``sitges_trp_b_154`` (153.8 MHz). Both
include the base grades' locked limits unchanged, so the clocks, clock
uncertainty, port budgets, IR share, layers, cell ceiling, throughput and
die-area goal are those of the base. The insertion delay at B's port
registers is B's own and is published in B's Liberty views. It is not held
to the base's.

Outline
-------

B's slot needs a rectangle of 1.25:1, long east-west, within the locked
die-area goal of 2,622,425 um\ :sup:`2`. The site grid and the die margins
(10.08 um in x and 11.34 um in y on each side) are the base's. We derive the
core from that cap rather than from the 54% target, because a core rounded
up from 54% can overshoot it. At 1.25:1 the cap allows a core about 1,429 um
high, so the core has 378 rows (1,428.84 um). The die is then 1,451.52 um
high and may be at most 1,806.67 um wide, which leaves 3,721 whole sites
(1,786.08 um).

=====  ===============================  ========================  ======
Item   Size                             Area                      Aspect
=====  ===============================  ========================  ======
Core   3,721 sites by 378 rows,         2.5520 mm\ :sup:`2`       1.250
       1,786.08 by 1,428.84 um
Die    1,806.24 by 1,451.52 um          2,621,793 um\ :sup:`2`
=====  ===============================  ========================  ======

One more site column breaks the cap. A core of 3,722 sites, which the 54%
target gives once the netlist reaches 0.7045 mm\ :sup:`2`, makes a die of
2,622,490 um\ :sup:`2`, and one more row makes 2,628,621 um\ :sup:`2`.
The netlist synthesized for B and the seven macros (0.6739 mm\ :sup:`2`)
give 0.7640 mm\ :sup:`2` of cells and a starting utilization of 56.34% in
run S19, which must lie
inside 54 +- 3% (counted as in section "Floorplan").

Pins
----

=====  ====================================================  =====  ==========================================
Edge   Ports                                                 Pins   Placement
=====  ====================================================  =====  ==========================================
south  ``up_valid``, ``up_ready``, ``up_data``               66     1.44 um pitch, west of the lower view's pins
south  ``lo_valid``, ``lo_ready``, ``lo_data``               66     1.44 um pitch, west of ``raw_in``
south  ``raw_in``                                            96     packed at 0.96 um in the bus lane, at the
                                                                    east end
north  ``raw_out``                                           96     packed at 0.96 um, facing ``raw_in`` bit
                                                                    for bit
east   ``valve_valid``, ``valve_ready``, ``valve_data``      34     1.44 um pitch, by the calendar
west   ``scan_in``, ``scan_out``                             16     2.52 um pitch, southernmost
west   ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_mode``  4      2.52 um pitch
west   ``clk``, ``axi_clk``                                  2      5.04 um pitch
west   ``s_axi_*``                                           112    2.52 um pitch, northernmost
=====  ====================================================  =====  ==========================================

Pins on the south and north edges are on Metal2, those on the east and west
edges on Metal3. The descriptor pins enter in the widest stretch of the
south edge that no macro covers west of the lane, which in the stacked
arrangement is the centre gap between the two object tables, at the base's
descriptor pitch of 1.44 um (196 um for both views with a gap of four pins
between them). The script spreads them over the whole edge instead where no
stretch is wide enough, as in the rows arrangement. The west group stands in the widest gap between the macros
along the west edge, in the order of the table from south to north. The
valve pins keep at least 150 um from the south and north edges, clear of
the bus stages. The floorplan check (scripts/check_floorplan.py with
flow/config_b.mk) holds B to these edges.

Macro arrangement
-----------------

In B the descriptors enter from the south. The base's arrangement, turned
for entry from the south, would put one object table along the far edge
from its ingress and give its writes a path of about 1.1 mm. The first
floorplan of B therefore stacks each table's two macros with their pin edges
facing one shared channel of about 70 um. A table is then about 703 by
345 um, and its channel opens at both ends. All seven macros are upright.

::

    north  | track table (stacked) |             | calendar (R0, pins S)  | lane | raw_out
           | AXI bridge, regs     fit pipeline  ->  calendar write, drain | lane |
    west   |     window + cost + match (centre, at both channel ends)     | lane | valve
           | upper object table    |             | lower object table     | lane |
           | (stacked)             |             | (stacked)              | lane |
    south  |                       | up / lo ingress, pins  |                | lane | raw_in

* The upper object table stands in the south-west corner and the lower one
  west of the bus lane in the south-east. Their channels open toward the
  centre, where the match core (window, cost units and match) sits at both
  openings. Both tables stand on the south edge, and the descriptor pins
  enter in the centre gap between them, so each ingress unit lies between
  its pins and its table's channel opening. An ingress strip along the
  south edge (``B_INGRESS_STRIP``) would raise the tables to make room for
  pins under them, but it takes a row of spare groups of its own and is set
  to 0.
* The track table stands in the north-west corner, its channel opening east,
  next to the register file and the AXI4-Lite bridge at the west pins.
* The calendar stands in the north-east, west of the lane, with its pins
  facing south toward the end of the fit pipeline. The valve drain lies
  between the calendar and the lane.
* The fit pipeline runs from the match core toward the north-east, so its
  end sits by the calendar. The track table's writes then cross the block's
  width once, through registers.

Macros keep a 20 um halo, the channels carry soft blockages, and each SRAM
read is registered in a strip of two rows in front of its macro's pins, as
in the base.

The base's rows are the other arrangement. In B's outline they put the lower
table along the north edge, the upper and the track table side by side along
the south edge with the pin channel between them, and the calendar turned
beside them with its pins facing west. They leave a middle band of 918 um,
more than the base's 751 um, so the reason to leave them is the write path
from the south and not a lack of room. The same scripts build either
arrangement (``B_ARRANGEMENT`` stacked or rows). Before closure the two are
compared at global placement on the match loop's spread, the SRAM read
paths, congestion and the bus lane, and the better one is kept.

The stacked arrangement was kept. At placement it routes without
overflow where the rows overflow on the vertical layers, with less wire and
more slack in the match loop; the comparison and its figures are in the run
record of derivative B.

Raw-line bus lane
-----------------

In B the raw-line bus crosses the short side, from south to north, so it
needs vertical layers. Only Metal2, Metal4 and TopMetal1 run vertically. The
macros block Metal1 to Metal4, and TopMetal1 carries the supply straps (one
every 30 um), so the bus cannot pass over a table. With the tables in the
corners, the only full-height gap would be the centre (about 380 um, 340 um
between the halos). The match core sits there (about 0.63 mm\ :sup:`2`
placed), and a 100 um keep-out would cut the loop's region in two.

The bus therefore takes a lane 100 um wide along the east edge, from
``raw_in`` at the east end of the south edge to ``raw_out`` at the east end
of the north edge. The lower table and the calendar stand west of it, moved
in by its width. Between the two stage fences the lane is left out of the
logic region, so global placement keeps every synthesized cell off it, and
the bus's repeaters and the clock and repair buffers may stand in it. Unlike
the base's lane it carries no soft blockage, because along the core edge it
has logic on one side only: spare groups must be free to stand in it, or
the cells at its east side lie beyond their reach and the groups needed to
cover it from the west take the spare count over its share. Legalization
may move a cell over the lane's west edge by a few microns. The valve port's
wires cross the lane on the horizontal layers.

Stage 1 is fenced at the south end of the lane and stage 2 at the north
end. Each fence starts 20 um in from the core edge, which leaves room for
the port buffers, spans the lane less 4 um on each side, and is sized for
65% density. Every stage cell must lie within 150 um of its pins, and the
floorplan script stops when a fence reaches farther.

The bus pins are packed at the base's pitch of 0.96 um, so 96 pins take
91.2 um and fit the lane. Spread at the south edge's average pitch of
7.8 um they would span 750 um, and a lane sized to them would take 42% of
the core.

Power feed
----------

B uses the base's power grid script unchanged (section "Power grid").
TopMetal1 straps cover the core and are B's supply pins, and Metal5 straps
cross the Metal4 supply stripes of the upright macros. In the stacked
arrangement all seven macros are upright, so the script adds no stacked
vias for a turned calendar. In the rows arrangement the calendar is turned,
and the script gives it its vias as in the base. The chip feeds B's
supplies from its TopMetal2 straps across ours, at the same pitch of 100 um
as assumed for the base (integration notes, section "Power"), and B's share
of the static IR drop is the locked 1.5% on each rail.

Scan chains
-----------

B has the base's eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
``clk`` flops fill chains 0 to 6 and ``axi_clk`` flops chain 7, and the
chains are stitched by location after global placement (section "Modes").
Their order and lengths therefore follow B's placement. Spares follow the
base's rule (section "ECO readiness"), with the same kinds, groups and
reach of 150 um, and stay out of the chains. Unlike the base's, B's spare
groups may stand in the bus lane (section "Raw-line bus lane"). The stacked
tables and the lane along the core edge leave more holes in the lattice
than the base's rows, so B needs more groups than the base. B's groups,
their share of the logic cells and the worst reach in run S19 (the release
run of 1.8) are 138 groups, 1,518 spares, 2.51% of the 60,536 placed logic
cells (2.57% of the 59,006 that the reach script counts), and 122.8 um (the
XOR2). Every logic cell lies within 150 um of a free spare of each kind.

Revision numbering
------------------

``PARAM`` [15:12] reads 3 on B, as on the base of release 1.8.
``TRP_METAL_REV`` defaults to 3 in the sources, so synthesis connects each
bit of the field to its tie-high or tie-low cell, and the field keeps its
tie pairs (section "Metal revision"). A metal fix of B sets it by tie
moves, as on the base.

The field numbers the function across the product line, not the fixes of
one layout. B and the base carry the same function in release 1.8 and both
read 3. A later function change on either chip takes the next number that
neither chip has used, so one host table serves both. For example, a fix
made on B alone is revision 4, and the base's next fix is then revision 5,
even though the base never carries revision 4.

Shared and own scripts
----------------------

The base's floorplan and pin scripts hard-code the base's arrangement and
are kept unchanged, and the base's floorplan is held to that of release 1.2
by its own check. B has its own floorplan and pin scripts, which read B's
settings and find the macros, the SRAM's pin edge, the pins, the channels
and the bus stages by query. Every script that serves B unchanged is
shared.

=========================================  ================================================
Script                                     Use
=========================================  ================================================
flow/config_b.mk                           B's settings: outline, arrangement, table
                                           channel, ingress strip, lane, B's own scripts
flow/floorplan_b_slots.tcl                 B's macro slots and lane, for the two below
flow/floorplan_b.tcl                       B's macros, halos, read registers, channels,
                                           stage fences and logic region
flow/io_b.tcl                              B's pins by group and edge
flow/floorplan.tcl, flow/io.tcl            the base only, unchanged
Every other flow script, the constraints   shared unchanged (power grid, scan, spares,
                                           clock gating, repair, ECO stages, revision ties)
=========================================  ================================================

B's settings are the base's, stage by stage, apart from the outline, the
aspect, the arrangement's own values and the two scripts that they name.

Clocks, resets and modes
========================

Clocks
------

===========  =====  ===========  ===========  ===============================================
Clock        Pin    142.9 MHz    153.8 MHz    Logic
===========  =====  ===========  ===========  ===============================================
``clk``      north  7.0 ns       6.5 ns       every unit but the AXI4-Lite bridge, all macros
``axi_clk``  north  14.0 ns      13.0 ns      AXI4-Lite bridge
===========  =====  ===========  ===========  ===============================================

The block comes in two speed grades from one layout. The 142.9 MHz grade is
the mission's, and the 153.8 MHz grade runs ``clk`` at 6.5 ns. Everything
else is the same in both: corners, 5% OCV, clock uncertainty (0.21 ns setup,
0.05 ns hold), scan shift at 40 ns, and the port delays outside the block in
nanoseconds (2.8 on the descriptor links, 3.2 on the valve port, 3.5 on the
raw-line bus, 6.3 on AXI4-Lite), since the neighbours do not get faster with
our clock. At 6.5 ns the block's own share of a port path is therefore 0.5 ns
shorter (1.0 ns on AXI4-Lite). The layout is closed at 6.5 ns, so the slower
grade has about 0.5 ns more setup slack on every internal path, and hold
does not depend on the period. The constraints take the grade as
``TRP_GRADE`` (143 or 154), and each sign-off configuration names its own.

``axi_clk`` is divided from ``clk``'s root outside the block, and its rising
edges fall on every other rising edge of ``clk``. The two are timed together
as one synchronous system, and no synchronizer sits between them. A ``clk``
event that the bridge must see is a toggle or a level held for at least two
``clk`` cycles, because a one-cycle pulse can fall between ``axi_clk`` edges.

The bridge sends each access as a toggle of its request bit with address, data
and strobes held stable, and the register file answers with a toggle of its
acknowledge bit with read data and response held stable. Each side compares the
other's toggle with a registered copy.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the bridge. Each is asserted
asynchronously and released through ``trp_reset_sync`` in its own domain.
A reset can be asserted at any time, and its buffer tree reaches the flops of
its domain at different times, so at the edge where it arrives some flops
can be cleared while others still load.

The toggle handshake has a reset of its own. The AND of both reset inputs is
sampled by ``trp_sync`` on ``axi_clk``; the result, ``hs_ok``, is registered
once more on ``clk``. Both sides clear their handshake flops (toggles, copies,
payload) synchronously while their view of ``hs_ok`` is low, and the register
file ignores a request while its view is low. Since both views change only on
aligned edges and a toggle can only be compared once both sides are clear,
neither reset can replay, lose or invent an access. The bridge's view of the
core is ``hs_ok`` delayed by one ``axi_clk`` cycle, so it never sends a request
that the handshake reset still holds.

No toggle flips in the edge at which its payload loads. The bridge loads
address, data and strobes as it sends and flips its request toggle at the
next ``axi_clk`` edge, from a flop (``send_armed``) that ``axi_rst_n`` clears.
The register file loads the read data as it serves and flips its acknowledge
toggle at the next ``clk`` edge, from ``ack_armed``, which ``rst_n`` clears. A
reset that tears a payload or a read word at one edge has cleared the armed
flop by the next, as long as its tree reaches every flop of the domain within
one clock period less the armed flop's clear-to-output delay and the
toggle flop's setup time, so the torn value is never announced. The access
is then not applied, and a core access completes with SLVERR. The payload
and read-data flops take no asynchronous reset. The register file takes a
request as served (its copy follows the request toggle) in the cycle that
loads the read word, so a request is not served twice while its
acknowledge waits for the next edge.

Either reset alone:

==========================  ==============================================================
Event                       Effect
==========================  ==============================================================
``rst_n`` alone             Core flops cleared, tables, window and pipeline empty, configuration
                            back to reset values, drain unbound. ``up_ready``, ``lo_ready`` and
                            ``valve_valid`` low. An access outstanding in the bridge completes
                            with SLVERR. Accesses to core registers complete with SLVERR, writes
                            dropped and read data zero, until the bridge sees the core again.
                            ``STATUS`` keeps answering. After release a sweep writes zero to all
                            256 track-table entries and calendar lines (256 cycles) before the
                            ingress units become ready.
``axi_rst_n`` alone         Every AXI output low, bridge idle. The core runs on with its
                            configuration and traffic. A request that the core already took is
                            completed inside the core but never answered on AXI.
both                        Both of the above.
either                      The raw-line bus keeps its two-cycle latency.
==========================  ==============================================================

Each reset must stay low for at least four ``axi_clk`` cycles (eight ``clk``
cycles, 56 ns), with both clocks running. That covers the two-flop
synchronizers of both domains and the handshake reset (two ``axi_clk`` flops
and one ``clk`` flop). The first access may start in the first ``axi_clk``
cycle after ``axi_rst_n`` rises. An access to a core register that starts
before the bridge sees the core again completes with SLVERR, and the first one
after that completes normally.

Modes
-----

==============  ===================================  ================================================
Mode            Case analysis                        Clocks
==============  ===================================  ================================================
``func``        ``scan_en`` = 0, ``scan_mode`` = 0   ``clk`` 7.0 or 6.5 ns, ``axi_clk`` twice that
``scan_shift``  ``scan_en`` = 1, ``scan_mode`` = 1   both 40.0 ns (25 MHz) at either grade
==============  ===================================  ================================================

Full scan uses mux-D scan flops, swapped in after the floorplan and stitched
by location after global placement into eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. ``clk`` flops fill chains 0 to 6 and ``axi_clk`` flops
chain 7, so no chain mixes clocks, and no chain ends on a synchronizer's first
stage. ``scan_mode`` holds every reset synchronizer's output released. The SRAM
wrapper holds every macro enable low while ``scan_en`` is high, so shifting
never writes a macro.

Clock gates are ``trp_clock_gate`` instances (sg13g2_slgcp_1) with ``scan_en``
on the test enable, one for each pipeline group: the scoring stages, the fit
stages, the window refill and the configuration registers. A group's enable is
the valid bit entering it OR its own valid bits. Valid bits, the claim mask and
the window's control registers stay on the free-running clock, so an idle
group always restarts.

Units
=====

=====================  ======================  ============================================================
Unit                   Module                  Function
=====================  ======================  ============================================================
Ingress (x2)           ``trp_ingress``         Pin register, table write, ready from occupancy
Object table (x2)      ``trp_object_table``    256 x 64 FIFO on two macros, read data registered at the pins
Window                 ``trp_window``          D slots, prefetch queue, retirement, issue rule, claim marks
Cost unit (x D)        ``trp_cost``            Three scoring stages of one slot
Match                  ``trp_match``           Claim bits from the last four winners, pairwise winner
Fit and extrapolation  ``trp_fit``             Reciprocal, velocities, arrival, position, width, valve mask
Calendar               ``trp_calendar``        Macro, valid and lap array, booking classification, clears
Valve drain            ``trp_valve_drain``     Drain pointer, binding, resync, line buffer, valve port
Track table            ``trp_track_table``     Records on two macros, host read, reset sweep
Register file          ``trp_regs``            Configuration and counters, handshake responder
AXI4-Lite bridge       ``trp_axi_bridge``      AXI4-Lite slave, toggle handshake, ``STATUS``
Raw-line bus           ``trp_raw_pipe``        Two flop stages, no reset
SRAM wrapper           ``trp_sram_2p``         Macro with BIST pins tied off, enables held low in scan
Clock gate             ``trp_clock_gate``      sg13g2_slgcp_1 with ``scan_en`` on its test enable
Reset synchronizer     ``trp_reset_sync``      Two flops, asynchronous assertion, ``scan_mode`` bypass
Synchronizer           ``trp_sync``            Two flops
=====================  ======================  ============================================================

The match stage carries each slot's upper descriptor and index down the
scoring stages beside its cost, so the winner's data is selected from the last
stage by ``win``, and the claim bits come from the winners' indices, with no
replica of the window to keep in step.

Block size
==========

The requirements estimated about 31,000 placed cells. The RTL of release
1.8 (depth 6, the smallest allowed) gives 50,218 synthesized cells (50,225
with the seven macros, as synthesis reports them), and the base's layout in
run S19 places 59,577 logic cells, 1.19 times as many, and 1,496 spares
beside the seven SRAM macros (fill excluded). The function sets the size,
as the table by unit shows, and no logic is padded or cut to meet a number.
The cells added by the layout flow and the recoverable hold area below were
measured on run S4 (release 1.0), which placed 55,675 cells from the 45,595
of the first frozen RTL.

Cells by unit
-------------

The frozen synthesis is flat, so a second build keeps each unit of the
section "Units" as a module. It uses the settings of the frozen build and
is only read for this report, never laid out. No logic is merged across
the kept borders, so it comes out 289 cells (0.6%) and 3,626 um\ :sup:`2`
above the flat netlist (``make size`` in the build of run S19). Counts are standard cells with the macros apart,
and areas are the Liberty areas of the slow corner. Shares are of the
kept build's total.

==============================  =======  =====  =====  ===========  =====
Unit                            Cells    Share  Flops  Area (um2)   Share
==============================  =======  =====  =====  ===========  =====
Ingress, upper                  72       0.1%   66     3,287.7      0.4%
Ingress, lower                  72       0.1%   66     3,287.7      0.4%
Object table, upper             287      0.6%   105    6,892.0      0.9%
Object table, lower             185      0.4%   93     5,495.8      0.7%
Window, without cost units      11,825   23.4%  1,813  183,017.3    23.8%
Cost units (6)                  8,151    16.1%  1,362  131,902.5    17.2%
Match                           1,393    2.8%   246    23,259.9     3.0%
Fit and extrapolation           15,046   29.8%  1,518  203,733.1    26.5%
Calendar                        7,139    14.1%  656    92,886.4     12.1%
Valve drain                     1,611    3.2%   271    25,660.2     3.3%
Track table                     260      0.5%   94     6,179.3      0.8%
Register file                   3,094    6.1%   679    56,600.0     7.4%
AXI4-Lite bridge                510      1.0%   142    10,092.6     1.3%
Raw-line bus                    192      0.4%   192    9,405.9      1.2%
SRAM wrappers (7)               275      0.5%   0      2,021.2      0.3%
Clock gates (34)                34       0.1%   0      1,048.7      0.1%
Synchronizers (3)               10       0.0%   6      332.0        0.0%
Top level                       351      0.7%   0      2,318.8      0.3%
Total, units kept               50,507   100%   7,309  767,421.0    100%
Flat frozen netlist             50,218          7,309  763,795.3
==============================  =======  =====  =====  ===========  =====

The object tables exclude their SRAM wrappers, and every unit excludes its
clock gates, one for each bank of section "Power". The two reset
synchronizers and the handshake synchronizer form one row. Each cost unit
holds 1,352 to 1,366 cells. The seven macros add 673,866.4 um\ :sup:`2`.

Two parts make up most of the block. The match core (window, cost units and
match) holds 21,369 cells and 44.1% of the cell area, and the fit pipeline
15,046 cells and 26.5%. The window alone is larger than the six cost units
together. It holds the D slots and the eight-entry prefetch queue of 64-bit
descriptors with their indexes (1,813 flops) and the shift structure that
closes them up. The calendar comes third (12.1%), with its valid and lap
array of 512 flops and the 256-line masks that select the lines a forward
jump passes over.

Cells added by the layout flow
------------------------------

Every placed cell of run S4's final layout whose instance name is not in
the synthesized netlist counts as added, and every synthesized cell whose
name is no longer placed counts as removed. Kinds follow the names that the
flow and the repairs give, and tie cells follow the pins that they drive.
Areas are the cells' footprints from the LEF.

==================================  ==========================================  ======  ==========
Kind                                Instance names                              Cells   Area (um2)
==================================  ==========================================  ======  ==========
Hold delay cells at SRAM inputs     ``sram_hold*``                              544     7,898.1
Other hold cells                    ``hold*``                                   715     8,886.9
Setup repair buffers and inverters  ``rebuffer*``                               5,985   46,802.4
Gates remapped by repair            ``remap*``                                  1,574   16,255.2
Design-rule repair buffers          ``fanout*``, ``load_slew*``, ``max_cap*``   1,006   8,264.6
Clock tree buffers                  ``clkbuf_*``                                1,206   22,543.9
Clock tree balance delay cells      ``clock_balance*``                          2       30.8
Port buffers                        ``input*``, ``output*``                     463     3,414.7
Scan and test port buffers          ``port_buffer*``, ``scan_out_buffer_*``     17      221.4
Ties at SRAM pins                   tie cells                                   1,760   12,773.4
Ties at flop reset pins             tie cells                                   760     5,515.8
Ties at flop data pins              tie cells                                   7       50.8
Antenna diodes                      ``ANTENNA_*``                               1       5.4
Lockup latches                                                                  0       0.0
Other                                                                           0       0.0
Added                                                                           14,040  132,663.5
Removed buffers                                                                 1,074   10,108.0
Removed inverters                                                               1,490   8,972.2
Removed ties                                                                    2       14.5
Removed logic gates                                                             1,394   14,382.7
Removed                                                                         3,960   33,477.5
==================================  ==========================================  ======  ==========

The count balances exactly: 45,595 synthesized plus 14,040 added minus
3,960 removed gives the 55,675 placed cells. Another 8,951 cells keep their
names with a new master, 6,983 of them the flops that the scan step swaps
for scan flops, and these add 107,225.6 um\ :sup:`2`. With them the
footprints balance too, 703,669.7 plus 132,663.5 minus 33,477.5 plus
107,225.6 giving the 910,081.3 um\ :sup:`2` placed. The layout holds 77,786
fill cells (794,456.8 um\ :sup:`2`) and no decap or tap cells. From run S5
on, decap cells take the fill's wider gaps, which changes none of the
counts above.

Setup repair is the largest share of the added area (35%). Every buffer of
the synthesized netlist is removed, and repair builds its own. Tie cells
come next. Each tied SRAM pin has a tie of its own at the pin, 1,760 pins
on seven macros: the BIST inputs (1,078), the unused write data and masks
of port B (448), the full write masks of port A on the six table macros
(192), the fixed read and write enables (28) and the delay selects (14).
Each flop reset tie serves up to eight ``RESET_B`` pins of flops without a
reset (5,350 pins). The seven data ties feed flops whose input is constant
in the RTL, such as the first stage of each reset synchronizer, and one of
them also serves seven reset pins.

Recoverable hold area
---------------------

Run S4 holds 1,259 hold cells of 16,785 um\ :sup:`2`, 1.8% of the placed
cell area. We checked each of them against the sign-off extraction of S4
at the fast and the slow corner, in the ``func`` and the ``scan_shift``
mode. The four sessions reproduce the sign-off slacks (hold +0.065 ns fast
and +0.217 ns slow in ``func``, +0.081 ns fast in ``scan_shift``, setup
+0.701 ns slow). A cell could go where, in every session that times it, the
hold slack through it exceeds its own delay plus the flow's margin of
0.1 ns. Its delay is the later of the rising and falling edges, so that a
removal is never credited with less than it takes away.

Counted alone, this overstates what can be taken out, because removing one
cell changes the others. Hold cells often stand in series at one pin (303
groups of two or more, up to five deep at the SRAM inputs), and then share
one slack. The second estimate therefore joins cells that drive each other
or lie on one worst hold path, and takes a group's cells out, the shortest
delay first, while the group's least slack still covers the delays removed
plus the margin. Cells on parallel paths can fall into one group, so this
estimate errs low.

===========  ===========  ==========  ===========  ==========
Where        Hold cells   Area (um2)  Free alone   Free in
                                                   groups
===========  ===========  ==========  ===========  ==========
SRAM inputs  544          7,898.1     494          273
                                      (7,172.3)    (3,964.5)
Elsewhere    715          8,886.9     266          180
                                      (2,594.6)    (1,440.6)
Total        1,259        16,785.0    760          453
                                      (9,766.9)    (5,405.1)
===========  ===========  ==========  ===========  ==========

Between 453 and 760 cells could go, 5,405 to 9,767 um\ :sup:`2` (0.6% to
1.1% of the placed cell area). That would bring the block to between 54,915
and 55,222 placed cells, so the hold cells do not explain the size.

Setup does not limit the removal. No hold cell lies on a path with less than
1.0 ns of setup slack in any session (the room that the SRAM hold step
keeps), and the least setup slack among the cells that are free alone is
1.104 ns at the slow corner. Taking a cell out only shortens its setup
path. One hold cell (a buffer at a scan enable pin) is timed in neither
mode, since case analysis holds ``scan_en`` in both. It is counted with
the cells but not as free.

This is an estimate for a later recovery. Nothing was changed in the
layout, and a recovery must be closed by the router's own hold repair and a
new sign-off. The typical corner was not checked. At sign-off its worst
hold slack (+0.159 ns) lies between those of the fast and slow corners.

``make size`` makes these figures again after ``make signoff``: the build
with the units kept, then ``scripts/flow_cells.py`` on the final DEF and the
synthesized netlist, and ``scripts/hold_cells.tcl`` once for each corner and
mode, with the tables of the earlier sessions handed to the last. On the
build of run S6, the release run, it gave every figure of this section
again.


Release 1.1
-----------

Release 1.1 changes the RTL (clock gates per bank, section "Power") and
the flow. The gated netlist has 44,959 synthesized cells (44,966 with the
seven macros, as synthesis reports them). The flow's excess
was taken away where it arose:

* Ties. The floorplan gives every constant pin its own tie, 7,122 in all,
  and the design repair merged only the flops' ties. Ties are now shared
  after global placement, at most eight loads each, SRAM pins only within
  their macro and never on the turned calendar (whose shared ties left
  Metal2 notches at its pins in run S7), and the shared nets are kept from
  the repair, which split them again. 1,252 ties stay, against 2,527.
* The scan enable. The repairs put 1,679 buffers and inverters on
  ``scan_en``, which both sign-off modes hold constant. A designed tree of
  1,009 buffers replaces them, like the two reset trees.
* Hold cells. The placement keeps its hold margin of 0.1 ns, which the SRAM
  inputs need on the placement estimate. The ECO stage then tries every
  hold cell and SRAM delay cell on the extracted design and removes those
  that hold no longer needs.
* Setup and design-rule repair. The ECO stage removes the repair buffers
  whose paths keep 0.35 ns of setup slack and every limit, and then makes
  cells smaller where slack is spare.

Cells added by the flow in run S8, against run S6 (in S6 the reset and scan
enable buffers count among the repair buffers):

==================================  ========  =============  ========  =============
Kind                                S6 cells  S6 area (um2)  S8 cells  S8 area (um2)
==================================  ========  =============  ========  =============
Hold delay cells at SRAM inputs     544       7,898.1        210       3,050.0
Other hold cells                    715       8,886.9        531       7,527.9
Setup repair buffers and inverters  5,985     46,802.4       3,537     23,991.8
Gates remapped by repair            1,574     16,255.2       0         0.0
Design-rule repair buffers          1,006     8,264.6        308       2,665.4
Clock tree buffers                  1,206     22,543.9       1,274     23,387.6
Clock tree balance delay cells      2         30.8           4         52.6
Reset and scan enable trees         \-        \-             1,249     19,709.8
Port buffers                        463       3,414.7        462       3,391.1
Scan and test port buffers          17        221.4          17        226.8
Ties at SRAM pins                   1,760     12,773.4       452       3,280.4
Ties at flop reset pins             760       5,515.8        792       5,748.0
Ties at flop data pins              7         50.8           8         58.1
Antenna diodes                      1         5.4            1         5.4
Added                               14,040    132,663.5      8,845     93,095.0
Removed                             3,960     33,477.5       2,128     15,286.3
Placed                              55,675    910,081.3      51,676    879,339.9
==================================  ========  =============  ========  =============

The ECO stage of run S8 took the routed design from 53,630 cells to 51,676:
it removed 594 hold and delay cells and 1,414 repair buffers, made 701
cells smaller, and its mending round put back or resized 171 cells where
the new wires cost setup. Placed cells are 1.149 times the synthesized
ones (1.221 in S6).

Power
=====

The figures below were measured on the bench's workload of the earlier
releases, which was 800 camera lines long. From release 1.6 the workload
takes 13,200 lines, so the block is busy for most of the power run, and its
power in run S19 is 103.49 mW at 142.9 MHz and 111.44 mW at 153.8 MHz in
the base (102.43 and 110.31 mW in derivative B). Release 1.5's derivative B
draws 103.95 and 111.95 mW on the same workload (design review, row R6-9).

The block's power is mostly clock. In run S6 (release 1.0), the sign-off's
power check on the workload test, func mode, typical corner, gave 60.70 mW,
and its instance table splits it as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 12 14 10

   * - Group
     - Cells
     - Power
     - Share
   * - Flip-flops (4,800 plain, 2,182 with an enable, 1 other)
     - 6,983
     - 29.36 mW
     - 48.4%
   * - SRAM macros
     - 7
     - 14.16 mW
     - 23.3%
   * - Clock tree buffers and the 4 clock gates
     - 1,210
     - 11.93 mW
     - 19.6%
   * - Repair and port buffers
     - 7,444
     - 2.68 mW
     - 4.4%
   * - Other logic
     - 36,795
     - 2.08 mW
     - 3.4%
   * - Hold buffers
     - 715
     - 0.45 mW
     - 0.7%

Of the flops' 29.36 mW, 27.8 mW is internal power, nearly all of it at the
clock pin. By unit the flops drew 10.83 mW in the window (2,899 flops),
3.57 mW in the calendar (624), 3.21 mW in the fit (1,516), 2.56 mW in the
register file (670), 2.27 mW in the raw-line bus (192), 1.61 mW in the
drain (265) and 1.54 mW in the match unit (246). Four clock gates served
6,983 flops. The window's refill gate stayed open in 96% of the workload's
cycles, since its enable held on any valid slot, and 4,800 flops took every
clock edge whether or not they changed. Combinational logic is 3.4% of the
total, so the gain lies in the clocks.

Activity
--------

A flop needs its clock only in cycles in which it may change. We measured
that from the RTL: each bank's enable is the OR of the registered events
that can change it, and its duty is the share of clk edges at which the
enable is high (scripts/gate_duty.py on a simulation dump). The workload is
the bench's workload test. The idle case (tests/idle_tb.sv) runs both
clocks with both resets released, after the 256-cycle sweep, with no
descriptor, no AXI access, valves ready and the raw lines held, for 2,000
clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 10 26 12 6

   * - Bank (gate instance)
     - Flops
     - Enable
     - Workload
     - Idle
   * - Window slots (``u_window.u_slot_gate``)
     - 680
     - ``up_rd_valid | head_valid[0]``
     - 0.241
     - 0
   * - Window head entries (``u_window.u_head_gate``)
     - 276
     - ``lo_rd_valid | head_valid[0]``
     - 0.240
     - 0
   * - Pending claim results (``u_window.u_pend_gate``)
     - 145
     - ``m_valid | head_valid[0]``
     - 0.241
     - 0
   * - Scoring stages and cost units (``u_window.u_score_gate``)
     - 1,673
     - ``head_valid[0]`` or a stage valid
     - 0.241
     - 0
   * - Fit pipeline (``u_fit.u_gate``)
     - 1,504
     - a new pair or any stage valid
     - 0.242
     - 0
   * - Winner list and match results (``u_match.u_result_gate``)
     - 238
     - ``sc_valid``
     - 0.240
     - 0
   * - Calendar valid and lap bits, 8 banks of 32 lines (``u_calendar.g_bank[k].u_bank_gate``)
     - 8 x 64
     - a booking or sent line in the bank, or a clear
     - 0.054 to 0.063
     - 0
   * - Calendar read word (``u_calendar.u_read_gate``)
     - 32
     - ``read_fresh_1``
     - 0.240
     - 0
   * - Track record (``u_calendar.u_record_gate``)
     - 64
     - ``bk_valid``
     - 0.231
     - 0
   * - Drain line buffer (``u_drain.u_line_gate``)
     - 128
     - a read, an arrival or a forwarded booking
     - 0.474
     - 0
   * - Event counters, one gate each (``u_regs.g_counter[k].u_count_gate``)
     - 11 x 32
     - the counter's event
     - 0 to 0.240
     - 0
   * - Configuration (``u_regs.u_config_gate``)
     - 248
     - a register write
     - 0.020
     - 0
   * - Table read words (``u_upper_table.u_data_gate``, ``u_lower_table.u_data_gate``)
     - 60, 64
     - ``rd_busy``
     - 0.240
     - 0
   * - Track table read word (``u_track_table.u_data_gate``)
     - 64
     - ``read_step``
     - 0.019
     - 0
   * - Ingress pin registers (``u_upper_ingress.u_data_gate``, ``u_lower_ingress.u_data_gate``)
     - 64, 64
     - a transfer (``in_valid & in_ready``)
     - 0.240
     - 0

With these gates 6,168 flops sit behind 34 gates and 815 take every edge:
the raw-line bus (192, which is not ours to change), the bridge on
``axi_clk`` (141), and control registers (valids, pointers, the idle
counter and the synchronizers). In the workload 30.4% of the flops are
clocked in an average cycle (about 61% in run S6), and when idle 11.7%.

Gating rules
------------

A gate is an instance of trp_clock_gate on the kit's latch-based gating
cell, one gate per bank, and its test enable is ``scan_en``, so every gate
is transparent in scan shift and the eight chains shift as before. A gate
left closed draws 2.2 uW at the typical corner (the cell's own clock pin),
and a flop that takes every edge about 4 uW with its share of the tree's
leaf buffers, so even a small bank pays for its gate at the workload's duty
of 0.24. We still keep banks to at least 32 flops, because each gate adds a
subtree to the clock tree and at that size the closed gate draws under 2%
of what its bank drew ungated. The smallest banks are the counters, the
calendar's read word and the table read words.

An enable comes from registers wherever it can. The slots, the pending
results and the winner list close the match loop, so their enables are
registers themselves (``up_rd_valid``, ``head_valid[0]``, ``m_valid``,
``sc_valid``), and the loop stays single-cycle with no exception. The drain's
line buffer and the ingress pin registers take a short combinational enable
(a transfer, a read start, a forwarded booking), which the clock gating
check times. A bank's enable may be wider than the events that change it,
never narrower, so the RTL's behaviour is unchanged at every output. The
fit and the scoring stages keep one gate each, because their stage valids
are high together (each object passes all stages in consecutive cycles),
so splitting them gains nothing.

Results
-------

Idle power is measured by the project's own power run (make power-idle) on
the final layout and the sign-off extraction at the typical corner, with
the activity of tests/idle_tb.sv simulated on the final netlist. It runs in
the router's timing session and again in OpenROAD, whose report_power the
sign-off's power check uses. The two read the flops' clock pins
differently (OpenROAD counts about twice the energy), so both are given.

========================  ==============  ====================
Figure                    Run S6 (1.0)    Run S8 (release 1.1)
========================  ==============  ====================
Workload, sign-off        60.70 mW        40.70 mW
Idle, router's session    16.44 mW        6.06 mW
Idle, OpenROAD            24.25 mW        8.35 mW
========================  ==============  ====================

The workload power falls by a third. Flops draw 16.69 mW (29.36 in S6) and
the clock network 6.40 mW (11.94), while the SRAMs stay at 13.57 mW, a third
of the total now. By unit, the window's flops fall from 10.83 to 6.31 mW and
the calendar's from 3.57 to 0.45 mW. Idle, the block draws 37% of S6's idle
figure in the router's session (34% in OpenROAD's). What is left is mostly
the clock tree down to the gates, the 815 ungated flops (the raw-line bus
alone draws 0.58 mW) and the SRAMs' clock pins, which the kit's model
prices at 0.81 mW for the seven macros with no access.

Floorplan
=========

The macros set much of the area. Seven macros of 702.83 by 136.97 um take
0.674 mm\ :sup:`2`. The plan estimated 0.53 mm\ :sup:`2` of cells, and the
synthesis of the frozen RTL (depth 6) gives 0.704 mm\ :sup:`2`, so 54%
starting utilization needs a core of (0.704 + 0.674) / 0.54 = 2.551
mm\ :sup:`2`. At 1.6:1 and on the cell grid (0.48 um sites, 3.78 um rows)
that is 4209 sites by 334 rows, 2020.32 by 1262.52 um (54.0%). The die adds a
10.08 um margin in x and 11.34 um in y on each side, 2040.48 by 1285.20 um.
This outline was frozen with the RTL (see RTL freeze below).

Starting utilization is the area of the synthesized netlist's cells and
macros, each at its LEF size, over the core area. Scan replacement, buffers,
repair, the clock tree and ties are added later and count only in the placed
utilization. The floorplan check and the layout figures both compute it this
way from the synthesized netlist, and it must lie within 54 +- 3%. On the
netlist of release 1.1 (clock gates per bank, 44,966 cells, 0.699 mm\ :sup:`2`)
the same outline gave 53.83%, and on that of release 1.8 (50,218 cells,
0.7640 mm\ :sup:`2`) it gives 56.37% (run S19).

::

    north  | lower object table (2 macros, R0)      | AXI, clocks, resets |
           | ingress lo  . . . . . bus lane . . . .   AXI bridge, regs    |
    west   |            window + cost + match  ->  fit  ->  valve drain   | east
           | ingress up | upper object table pins (MX)        | calendar  |
           |  scan pins | upper object table (2 macros, MX)   | (R270,    |
    south  |            | pin channel, track table (MX)       |  pins W)  |

Every macro has its signal pins on one long edge (Metal2) and blocks Metal1 to
Metal4, so each is turned with that edge toward its logic. The lower table
lies along the north edge, west-aligned, pins facing south. The upper table
and under it the track table start about 250 um from the west edge (the
corner holds the upper ingress), mirrored so that their pins face north, with
a pin channel of about 60 um between them. The calendar stands in the east
column, rotated R270 (DEF orientation E) so that its pins face west; R90 would
turn them to the core edge. Macros keep a 20 um halo and the channels between
them carry soft blockages.

The match core (window, cost units, match) sits between the pin registers of
the two object tables, the fit pipeline east of it, the drain beside the
calendar pins, and the bridge and register file under the north pins. Each SRAM
read is registered next to its macro with no logic before the flop.

The raw-line bus enters at the middle of the west edge and leaves facing it on
the east edge. Stage 1 lies within about 150 um of the west pins and stage 2
within about 150 um of the east pins, and between them the bus keeps a lane in
the northern third of the middle band on Metal3 and Metal5, away from the match
core.

Power grid
==========

Metal1 follow-pin rails feed the cells, Metal5 straps cross the vertical
Metal4 supply stripes (VDD!, VDDARRAY!, VSS!) of the six unrotated macros, and
TopMetal1 straps cover the core and are the block's supply pins. The rotated
calendar's Metal4 stripes run east-west, parallel to Metal5, so it has a macro
grid of its own: TopMetal1 straps with stacked vias down to its Metal4 stripes,
at least one over each of its VDD!, VDDARRAY! and VSS! bands. TopMetal2 belongs
to the chip. Static IR drop stays within 3% on each rail.

The 3% is shared between the chip's grid and the block's. The block's share
is at most 1.5% on each rail, counted from the points where the chip's
TopMetal2 straps cross our TopMetal1 straps down to the cells, and the rest
belongs to the chip. The TopMetal2 grid that the chip is assumed to have
(15 um straps across ours, 100 um apart on each net) is given in the
integration notes, section "Power", and the drop is also measured at twice
that pitch.

ECO readiness
=============

A logic fix after tape-out must be possible on the metal layers alone, so
the block carries spare cells, a metal revision field and a metal-only ECO
path. The spare kinds follow the block's own cell usage: most of the logic
is two-input NAND and NOR, inverters, AOI21 and OAI21 gates and XOR/XNOR
(4,415, 2,797, 5,454, 2,405, 4,309 and 3,725 cells of the drive strength 1
in release 1.1), and every register is a flop with an asynchronous reset.

Spare cells
-----------

Spares sit in groups of eleven cells, each in two rows of 40 sites, or in
one row of 80 where only one free row is left.

=========================  ==================  =========
Kind                       Cell                Per group
=========================  ==================  =========
NAND2                      sg13g2_nand2_1      2
NOR2                       sg13g2_nor2_1       1
Inverter                   sg13g2_inv_1        2
AOI21                      sg13g2_a21oi_1      1
OAI21                      sg13g2_o21ai_1      1
MUX2                       sg13g2_mux2_1       1
XOR2                       sg13g2_xor2_1       1
Buffer                     sg13g2_buf_2        1
Flop, asynchronous reset   sg13g2_dfrbp_1      1
=========================  ==================  =========

Every logic cell (a placed standard cell other than a spare, fill, decap,
tap or tie) must lie within 150 um, Manhattan and centre to centre, of a
spare of each kind in the final layout, and spares may make up at most 3% of
the placed logic cells. The spare script places them after global
placement, before the repairs and the clock tree add about 7% more logic
cells, so it stops the flow when they exceed 3.2% of the logic cells it
counts then, and the final share is reported by ``make size``. The groups are placed on a staggered lattice with a
reach of 120 um, which leaves room for the group's own width and for
legalization. The match core, the fit pipeline, the calendar and the
register file, where registers are densest, get extra groups in the
lattice's holes, and further groups go wherever a cell is still out of
reach. That last step counts a one-row group's wider spread as distance,
since its kinds lie up to 18.0 um from the group's centre against 10.5 um
in a two-row group. No group stands over a macro or its halo, in the
channels between the macros, in the raw-line bus lane or in the raw stages'
fences. The regions come from the database (rows, macros, blockages and the
placed cells of each unit), so the script (flow/spares.tcl) holds no
coordinates.

Spares are created after the first global placement, once the scan chains
are stitched and before the ties are shared. They are held in place (FIRM)
from then on, so the legalizer places the other cells round them. Every
input, the flop's data, clock and reset included, is tied low through the
group's own shared ties, and every output is left open, so nothing in a
group toggles and the flop holds 0. The gates are dont_touch. The flops
are not, because the tree builder stops at a dont_touch flop; their clock
is tied rather than on the tree, which costs no clock power, and a fix that uses one connects its clock pin to a nearby
clock leaf net in metal. Spares are named ``spare_gNNN_KIND_N``, stay out of
the scan chains, the repairs and the ECO stage's removals, and are counted
apart from the logic cells by ``make size``. Their leakage at the typical
corner is about 0.2 uW. The base layout of run S19 (release 1.8) has 136
groups, 1,496 spares, 2.51% of the 59,577 placed logic cells (2.59% of the
57,858 that the reach script counts, ties apart), and the worst distance
from a logic cell to a spare of one kind is 130.0 um (the buffer).

A spare that a metal fix uses becomes a logic cell and keeps its name. The
fix's list of used spares (one row for each instance with the gate it builds
and its RTL register, as in ``eco/rev1/spares.csv`` for revision 1) is the
only record of which spares are used. ``make size``, the reach script and
the chain checks (the floorplan check and the scan shift simulation) read it
with ``--used-spares``. Each of them fails when a spare is wired into the logic but
is not listed, or is listed but still tied, and without a list every spare
must be free. The reach is then measured from every logic cell, the used
spares included, to the nearest free spare of each kind. A used spare flop
may join a chain through a multiplexer on its D pin that scan_en selects,
while a free one never may. A used spare flop outside the chains is named in
a warning, because its register is lost to the scan test.

Metal revision
--------------

``PARAM`` [15:12] reads the function revision (interface description,
section "Registers"). Each bit is a net of its own, driven by one of a
tie-high and a tie-low cell that stand side by side next to the bit's load
in the register file's read multiplexer. A fix sets a bit by moving its net to the other
tie, which changes only wires and vias. Releases 1.2 and 1.3 are revision
0, releases 1.4 and 1.5 revision 1 (section "Revision 1, minimum width for
ejection"), release 1.6 revision 2 (section "Revision 2") and release 1.7
revision 3 (section "Revision 3"), derivative B included. Release 1.8 is
revision 3 as well, on new layouts of both. Section
"Derivative B" gives the rule by which later revisions are numbered.

Metal-only ECO
--------------

A fix starts from changed RTL, which is synthesized again with the frozen
settings. scripts/eco_patch.py compares that netlist with the released one
at every register input, macro input and output port. Registers, macros
and ports keep their names in both, while gates and nets do not, so each
net is compared by a signature from simulating both netlists on the same
32,768 random inputs at the named points. A revision bit whose tie differs
becomes a tie swap. Any other changed input is rebuilt from the released
layout's nets where a net of equal signature exists, and from spares of the
same cell otherwise. Signatures can miss a change that random inputs never
reach; the sign-off's equivalence check, which is formal, then fails the
fix. flow/eco_metal.tcl applies the edits to the released final database,
changing connections only, removes the wires of the touched nets and
routes them again, and refuses a result in which any cell was added,
removed, moved or resized, or the router or the antenna check finds a
fault. Fill and decap stay as released. The fix is signed off under a
configuration whose frozen check keeps the base layers, the pins, their
order, the outline and the supply straps' layers.

The path was run for revision 1 on the layout of release 1.3. Revision 1
needed new registers and logic built from the nine spare kinds, which the
signature match cannot map. Its gates were therefore written for the spare
kinds in ``eco/rev1/logic.txt``, each taken by the spare that the
used-spare list ``eco/rev1/spares.csv`` names, and scripts/spare_patch.py
turned the two into the edits (with the revision tie moves). The patched
netlist was proved equal to the revision 1 RTL before any routing, and the
sign-off's formal equivalence check decided. Revision 1 was signed off at
both grades, with signoff/sitges_trp_metal_fix.toml and
signoff/sitges_trp_metal_fix_154.toml.

The path's scripts and configurations stay in the tree as they ran at
commit 3ac9ae7 (the records of release 1.5), outside the build and CI of
release 1.8, whose layouts are synthesized from the sources. The spares
and the revision field's tie pairs are placed in both layouts of release
1.8, so a later metal-only fix can follow the same path. It has not been
run on those layouts.

RTL freeze
==========

The RTL was first frozen at commit cdcf11d (WINDOW_DEPTH 6 with the
self-checking testbench), and the outline in the floorplan section was frozen
with it. Release 1.0 was built from that RTL. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
given in the commit message and the run record. Coverage of lines and
branches runs in CI from the freeze on, with the bench and the mutant draw.

Release 1.1 changes the RTL after the freeze, and its reason is the power
report of run S6 (section "Power"): the clocks and clocked cells made 68% of
the workload's power, and 4,800 flops took every edge. The registers are
unchanged; banks of them move behind clock gates of their own (commits
3117618 and 71c5ec1). The RTL is frozen again at commit 71c5ec1. The outline
stays that of the first freeze, and its starting utilization on the new
netlist is given in the floorplan section. The testbench is held unchanged
for the whole change, and the reference model is untouched, so the bench
still checks every output against the model bit for bit.

Release 1.2 changes the RTL once more, for the metal revision field (design
review row E-2). Without it the host cannot tell a die with a metal-only fix
from the first one, because ``ID`` and ``PARAM`` were constants of the RTL.
The field is ``PARAM`` [15:12], read from four tie nets of module
``trp_metal_rev``, and its value comes from the define ``TRP_METAL_REV`` (0
when it is not given). No register or other field changes, and the locked
testbench is unchanged. The RTL is frozen again at commit 0ef0c4a.

Release 1.3 adds the 153.8 MHz speed grade without an RTL change. Timed at
6.5 ns, the release 1.2 layout missed by 0.130 ns at 81 endpoints (run T0),
and every class of path closed by placement, sizing and buffering at 6.5 ns
from the same synthesized netlist (runs L18 to L21). The RTL therefore stays
frozen at commit 0ef0c4a, and the match loop stays single-cycle with the
claim lag unchanged.

Release 1.4 is revision 1, a metal-only fix of release 1.3 (section
"Revision 1, minimum width for ejection"). The frozen RTL, the reference
model, the testbench and the scripts stayed as released. Revision 1's
changes were patches in ``eco/rev1`` (RTL, model and bench), which were
applied to a copy, and the copy's bench, coverage and mutant draw ran in
the fix's sign-off configurations and in CI (design review rows MF-1 to
MF-6). The release 1.3 views were checked against their checksums before
the fix started.

Release 1.5 is derivative B (section "Derivative B"). Its RTL was the frozen
RTL with revision 1's patches applied, synthesized in full, and it had no
change of its own.

Release 1.6 changes the RTL after the freeze once more, for three faults of
revision 1's function (section "Revision 2"). The reasons are a
sustained-rate run of the workload and directed cases of the drain's jumps
and of a reset near a clock edge. With the change, revision 1's width rule
moves from its patches into the sources, which both layouts now synthesize
in full. The locked part of the testbench is unchanged apart from its
throughput window, which is lengthened to at least 50,000 cycles and counts
issued objects, and the arrays that the longer workload needs. The main
bench is the locked one with a patch (``make bench-source``) that adds
``MIN_WIDTH``, the revision in ``PARAM`` and the drain's rules for bookings
across a jump. The reference model changes by revision 1's patch and the
revision number that it reads in ``PARAM``.
The RTL is frozen again at commit 67403f8.

Release 1.7 changes the RTL for one fault of revision 2 (section "Revision
3"). The reason is a directed case of a stop of the whole line, after which
a mask booked before the stop was sent 2^19 lines after its own line. The
change is the calendar's test of the furthest booking and the revision
number. The main bench's patch and the reference model change only by that
number, and the second bench gains the case. The RTL is frozen again at
commit bb590a4.
