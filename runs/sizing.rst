==============================
Window depth and block size
==============================

The plan sets ``WINDOW_DEPTH`` after the first synthesis to the value from 6
to 10 that brings the placed cell count nearest 31,000. Each depth was
synthesized from the same RTL with only the parameter changed (slow corner
Liberty, 7.0 ns, registers kept). The placed estimate scales each count by
1.165, the ratio of placed to synthesized cells in the first placement of
depth 8 (57,946 placed from 49,744 synthesized).

=======  ==========  =========================  =====  ============  ================
Depth    Cells       Without buffers and ties   Flops  Cell area     Placed estimate
=======  ==========  =========================  =====  ============  ================
6        45,461      44,445                     6,983  0.702 mm2     about 53,000
8        50,133      48,714                     7,588  0.771 mm2     about 58,400
10       54,549      53,157                     8,197  0.837 mm2     about 63,500
=======  ==========  =========================  =====  ============  ================

Depth 6 comes nearest, so the RTL uses it. No depth comes near 31,000: the fit
pipeline alone is about 14,700 cells (its multipliers and the reciprocal
divider) and the front end about 17,500 at depth 6, against the plan's estimate
of 0.53 mm2 for all cells. The estimate of 31,000 placed cells does not hold
for this function, and neither padding nor cutting function is used to move
it. The specification's section "Block size" replaces it with the frozen
design's figures, by unit and by kind of cell that the layout adds. All depths stay under the synthesized
ceiling of 1.5 times the locked ``cells`` (93,000 logic cells).

Depth 6 leaves two usable candidates per lower object (D - K + 1 with the claim
lag K = 5). In the model, the workload case matches 3066 of 3201 lower objects
to their true partner at depth 6 and 3072 at depth 8; the gaps case (tolerance
3) 265 and 295 of 302; the stall case 175 and 192 of 200. The bench compares
the block with the model at the depth it runs, so these are figures of the
function, not of a fault.
