=============
Routing runs
=============

L3 to L8 overflowed global routing by 3,500 to 5,500 tracks. The floorplan
puts the synthesized cells in one region (the core less halos, channels, bus
lane and fences), because the global placer ignores blockages. The legalizer
gives a region's rows to its members alone, so every buffer that repair, the
clock tree and hold insertion added later was pushed into the channels and
the bus lane. The region is now released before legalization; L9 overflowed
by 6 tracks.

L9's detailed routing then left 118 Metal1 shorts: rows that held a fixed
SRAM read register were never cut, so their power rails ran across the
macros. The floorplan now cuts those rows before placing the registers, and
L10 routed with 0 violations.

Releasing the region let 28 logic cells and 2 match-core cells into the
channels and the lane, which the floorplan check reported on a clean-checkout
CI run. The soft keep-outs are now hard for the placement stage's own
legalization and soft again after it; on L13's placed database the check then
passes. The same clean-checkout run found 16 supply pins of the scan port
buffers (added after the grid) off VDD and VSS; the placement hook now joins
them.

=====  ====================  =====================
Run    Global route          Detailed route
=====  ====================  =====================
L3-8   3,500-5,500 tracks    not run
L9     6 tracks              118 Metal1 shorts
L10    \-                    0 violations
L13    1 track               0 violations
=====  ====================  =====================
