==========================================================
Release 1.8: clock arrival and spare reach of revision 3
==========================================================

Release 1.8 lays out revision 3 again, with the function unchanged, to
bring back two of the project's own figures that release 1.7 missed: the
base's mean clock arrival against release 1.2's (design review, row SG-4)
and B's spare reach (specification, sections "Spare cells" and "Derivative
B"). This record gives the trace of both causes, the trials of the tree
stage alone and the trial layouts in the working folder; the release run
is S19 (runs/signoff-s19.rst). The runs were made on 2026-12-26; the log
lines below are copied from their output.

The base's clock arrival
========================

``scripts/clock_tree_top.py`` on the tree stage's DEF of each release run
gives the root of ``clk`` and the depth of its sinks::

  S15  clkbuf_0_clk sg13g2_buf_16 (stage) at (1183.7, 759.8) um: 5 stages below, 7,177 sinks
       Sinks of clk by stages from the port: 7: 1,506, 8: 3,902, 9: 1,624, 10: 145
  S17  clkbuf_0_clk sg13g2_buf_8 (stage) at (1185.1, 1062.2) um: 1 stage below, 7,177 sinks
         clkbuf_leaf_0_clk sg13g2_buf_16 (stage) at (914.4, 669.1) um: 6 stages below, 7,177 sinks
       Sinks of clk by stages from the port: 8: 1,588, 9: 5,461, 10: 128

The tree builder picks the root's cell itself. For release 1.6's netlist it
took a sg13g2_buf_16, which drove five branches from the middle of the
block. For release 1.7's it took a sg13g2_buf_8, which cannot drive the
branches from the sinks' centre, so it stood alone on the 1,160 um trunk
from the clock port (north edge, x = 1461 um) with a sg13g2_buf_16 below it:
one stage more on every path from the port. In S17's sign-off the port
reaches the branch point at 0.459 ns against 0.279 ns in S15 (the clock
part of the worst recovery path), and the balanced tree ended 90 ps later
in the mean. Derivative B's tree of S17 has the same lone sg13g2_buf_8 at
its root, (499, 616) um.

Trials of the tree stage
------------------------

``make clock-tree-trial`` (flow/cts_trial.tcl) runs the tree stage's steps
alone on a placed database, with the tree settings given, and reads each
clock's mean arrival on the placement estimate with the platform's wire
values. These are the figures of the tree alone, before the hook after it
and before routing, so they read about 50 ps earlier than the flow's own
measure after the tree (which takes each corner's wire values) and differ
from the sign-off's.

=================  =====================================  =================  =======  ==============  ======================
Placed database    Tree settings                          Latency (ps)       Depth    clk mean, slow  Root
=================  =====================================  =================  =======  ==============  ======================
S17, base          S17's                                  1,571.1 - 1,671.3  8 - 10   1.6306 ns       sg13g2_buf_8, 1 below
S17, base          root named sg13g2_buf_16               1,427.1 - 1,521.7  7 - 8    1.4808 ns       sg13g2_buf_16, 5 below
S17, base          root named, inverters added            1,533.3 - 1,618.1  9 - 10   1.5706 ns       sg13g2_buf_16, 3 below
S17, base          S17's, -distance_between_buffers 1400  1,571.1 - 1,671.3  8 - 10   1.6306 ns       the same as S17's
S17, derivative B  S17's                                  1,636.4 - 1,726.8  9 - 10   1.6901 ns       sg13g2_buf_8, 1 below
S17, derivative B  root named sg13g2_buf_16               1,345.2 - 1,437.8  7        1.3937 ns       sg13g2_buf_16, 6 below
L31, base          root named                             1,505.8 - 1,609.1  7 - 9    1.5605 ns       sg13g2_buf_16, 4 below
L31, base          root named, inverters added            1,394.1 - 1,494.1  8 - 9    1.4370 ns       \-
L32, base          root named                             1,566.1 - 1,662.4  8 - 10   1.6204 ns       sg13g2_buf_16, 4 below
L32, base          inverters added, root not named        1,468.7 - 1,547.5  10 - 12  1.5037 ns       sg13g2_inv_16, 1 below
L32, base          root named, inverters added            1,453.5 - 1,546.7  9 - 10   1.4992 ns       sg13g2_buf_16, 2 below
=================  =====================================  =================  =======  ==============  ======================

With the root named, the tree of S17's placement came out 150 ps earlier
and B's 296 ps. The tree builder keeps to the buffers unless told otherwise
and reports, in each such run, that this costs latency::

  [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
  [WARNING CTS-0946] These families add 13 % to the latency of the tree.

With the inverters added the trees of L31's and L32's placements came out
123 and 121 ps earlier, and that of S17's 90 ps later: the tree builder's
arrival moves by up to about 100 ps either way with small changes of the
placement or the cell list. On L31's placement, ``-clone_clock_gates``,
``-apply_ndr full`` and ``-max_sink_slew 0.35`` each gave the same tree as
the root named alone, and ``-no_insertion_delay`` left 1,217.9 ps of skew.
In the two trees read for it (L31's with the root named, and L34's), the
sinks reached without a single-fanout stage on their way, which the tree
builder adds to slow a branch down, are those of the largest gated groups:
``u_window.u_score_gate`` (1,673 registers) and ``u_fit.u_gate`` (1,506) in
both, with ``u_window.u_slot_gate`` (952) in the first and
``u_match.u_result_gate`` (218) and two counter gates in the second. Each is
a gate in series with a subtree over much of the block, and the tree
builder balances every other branch to them.

The mend
--------

- The tree settings name the root's cell and add the inverters to the
  buffers (0af5891).
- The hook after the tree brings each root of the base to release 1.2's
  mean arrival at the slow corner (728eed3): a clock that comes out earlier
  gets delay cells at its root, ahead of its tree, the longest first, until
  its mean meets release 1.2's within half the shortest cell's delay; one
  that comes out later gets none. ``axi_clk`` is brought to its own release
  1.2 figure (1.553 ns) rather than to ``clk``'s mean, which keeps release
  1.2's 56 ps between the two. B, which has no reference, keeps ``axi_clk``
  brought to ``clk``'s mean by the same procedure.

On the release layout the tree came out later than the aim on the flow's
measure (1.554 ns against 1.497 ns), so ``clk`` has no delay cell, and the
sign-off then read it 11.9 ps after release 1.2's (below).

B's spare reach
===============

In B's layout of S17 the repair buffer ``rebuffer17470`` (on the scan path
from ``u_track_table.trk_rd_data[15]``) lies at (10.6, 1255.0) um, in the
north-west corner of the core. The nearest group of sg13g2_buf_2 spares,
``g129``, is a one-row group on the row above it. Its cells moved between
the spare step and the tree:

=====================  ===================  ===================
Database               ``spare_g129_flop``  ``spare_g129_buf``
=====================  ===================  ===================
Spare step (3_3)       x = 69.60 um         x = 105.60 um
Placement (3_place)    x = 66.24 um         x = 116.16 um
Tree (4_cts) to final  x = 69.12 um         x = 142.08 um
=====================  ===================  ===================

The legalizations of the placement and the tree could move spares, and in
that crowded row they spread the group from 39 to 76 um, so its buffer
spare ended 36.5 um east of where it was drawn and 150.4 um from the repair
buffer. Every spare is now FIRM from the end of the spare step
(70f9e4b), so that the legalizations place the other cells round it. The
coverage step also counts a one-row group's spread of its kinds (18.0 um
from its centre, against 10.5 um for a two-row group) as distance, which
added one coverage group in the base.

Layout trials
=============

All in the working folder, each layout stage on 8 threads. Setup is at the
slow corner at 6.5 ns, hold at the fast corner; "ECO" columns are the ECO
stage's own extraction, "sign-off" the sign-off's ``slack``,
``electrical`` and ``clocks`` checks at 153.8 MHz (all three passed in each
run so timed). Arrival is the shift of the mean against release 1.2's at
the slow and fast corners, from ``scripts/port_arrival.py`` on that
report.

=====  ================================  ================  =================  ========================  ===========================  ============
Run    Layout                            ECO before        ECO after          Sign-off setup, hold      Arrival clk; axi_clk (ps)    Spare reach
=====  ================================  ================  =================  ========================  ===========================  ============
L31    base, root named, spread counted  +0.159            refused (setup)    +0.159, +0.069            +74.8, +38.7; -8.2, +6.0     140.7 um
BL7    B, the same                       +0.055            +0.132             +0.133, +0.086            B's own                      136.8 um
L32    base, inverters, spares held,     +0.275            refused (setup)    +0.275, +0.059            +12.3, +12.7; +30.1, +43.1   \-
       first arrival step
BL8    B, the same                       +0.183            +0.191             +0.192, +0.072            B's own                      \-
L33    base, the step's first rewrite    \-                \-                 stopped in the ECO stage  \-                           \-
BL9    B, the same                       +0.183            +0.191             stopped in the final      \-                           \-
                                                                              stage
L34    base, the step as released        +0.121            +0.184             +0.184, +0.071            +11.9, +8.6; +25.5, +30.3    130.0 um
BL10   B, the same                       +0.267            +0.268             +0.269, +0.080            B's own                      122.8 um
=====  ================================  ================  =================  ========================  ===========================  ============

In L31 the base's tree, on a placement changed by the one added coverage
group, came out 80 ps later than on S17's, and the port arrival still
failed. L32 added the inverters, the spares held in place and the first
form of the arrival step, which took at each step the cell that brought the
mean nearest the aim; in BL8 that put ``axi_clk`` 136 ps past its aim
(1.626 against 1.490 ns), and its first rewrite (L33, BL9) still let a long
cell pass the aim: both trees took the same cells as in L32 and BL8. L33 and
BL9 did not end, because L34 and BL10 were started in the same folder
before they had, and removed their results. L34 and BL10 have the step as released, which lets only
the shortest cell pass the aim: ``axi_clk`` of the base took 5 delay cells
(1.553 ns on the flow's measure) and B's 3 (1.445 against 1.490 ns). The
flow's measure read ``clk`` 45 ps later and ``axi_clk`` 26 ps earlier than
the sign-off did on L34. S19's clean checkout rebuilt both layouts of L34
and BL10, their final DEFs byte for byte.
