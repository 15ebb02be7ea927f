===================================================
S2 and Q1 to Q3: the 54% outline and its hold miss
===================================================

The outline was derived again from the depth-6 synthesis, for 54% starting
utilization: core 2020.32 by 1262.52 um, die 2040.48 by 1285.20 um. L14 was
the first layout of it (flow report: setup +0.59 ns, router violations 0).

Tree balance
============

S1's own layout figures, read again with the sign-off extraction, put the mean
clock arrival at the port registers 0.20 ns later on ``clk`` than on
``axi_clk``. The balance step had stopped after one dlygate4sd3 cell, whose
step of about 0.5 ns left a gap of up to half a step. It now steps down
through dlygate4sd3, dlygate4sd1 and buf_1 cells and takes back a cell that
makes ``axi_clk`` the later clock. L15 ended with three cells and a gap of
14 ps on the placement estimate.

S2: hold into an SRAM
=====================

S2 was a whole ``make signoff`` in the working tree on L15 (outline and
balance not yet committed). Every check up to LVS passed except slack::

    FAIL  slack  35 of 36 items passed
      fail hold/func/fast_1p32V_m40C: -0.037799 ns (at least 0),
      u_upper_ingress.wr_data[43]$_DFF_P_/Q to u_upper_table.u_ram_hi.u_macro/A_DIN[11];
      1 of 14339 endpoints miss

S2 was stopped during DRC, so its DRC, own checks and views did not run; the
layout had meanwhile been rebuilt, and S3 repeats everything. The worst hold
ends at the fast corner were all SRAM inputs (-0.038, +0.001, +0.026, +0.040
and +0.052 ns), then flops from +0.101 ns. On the flow's own nominal
extraction the failing input read +0.01 ns, against the 0.1 ns that the repair
aims for: the placement estimate had been about 0.09 ns optimistic on this long
net (166 fF), and the fast corner's smaller capacitance (0.88 of nominal in
sign-off) took the other 0.05 ns. L13 (-0.012 ns) and S1 (+0.038 ns) had ended
on such inputs too.

Two changes went into L16. The estimates scale the platform's capacitances by
1.12 at the slow corner and 0.88 at the fast one, as sign-off extracts them,
in the placement, tree and routing stages. After hold repair, every macro
input with less than 0.25 ns of hold at the placement estimate gets delay
cells at its pin, while its setup keeps 1 ns (544 cells in three rounds).

Keep-outs
=========

The floorplan check, now run on the routed design too, found five logic cells
in the channels and the bus lane of L16: three from the tree's legalization,
two from the repair after global routing. Both legalizations now run with the
soft keep-outs hard and the buffers inside them held in place, the second just
before detailed routing, with its nets routed again incrementally. The routed
design then passes the floorplan check, with 0 router violations.

Partial sign-offs
=================

============================  =========  =========  =========
Figure                        Q1 (L16)   Q2 (L17)   S2 (L15)
============================  =========  =========  =========
setup, func, slow             +0.711     +0.701     \-
hold, func, fast              +0.057     +0.065     -0.038
hold, scan_shift, fast        +0.083     \-         \-
clk mean arrival (slow)       1.544      1.529      \-
axi_clk mean arrival (slow)   1.509      1.498      \-
placed cells                  \-         55,675     \-
============================  =========  =========  =========

Q1 ran ``--only parasitics,slack,electrical,clocks`` and passed all four; Q2
(the layout with both keep-out steps) ran placement, grid, macros, antenna,
electrical, parasitics, slack, routing and clocks and passed all nine. Q3
wrote runs/signoff.csv on Q2's layout (``--only
placement,slack,clocks,power,ir,routing --record``): setup +0.701 ns, hold
+0.065 ns, power 60.7 mW, cell area 910,081 um2, die 2.6224 mm2.

A stricter form of the kit's antenna deck, which counts no diode that only a
higher metal joins, ran on L15's GDS in 23 minutes on one core and found no
marker. It is a probe outside ``make signoff`` and was not repeated on the
final layout.
