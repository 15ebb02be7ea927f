======================
Placement timing runs
======================

P1 was the first placement of the complete depth-8 netlist on the frozen
outline. Setup at the slow corner after detailed placement was -0.58 ns
(TNS -5.9 ns), with 57,946 placed cells at 61.3% utilization:

::

    u_window.head_limit          -0.58 ns   lower table read data across the bus lane
    u_fit                        -0.31 ns
    u_match.m_cost               -0.20 ns

L1 ran the stock placement stage, which repairs design rules but never setup,
and read -1.82 ns (TNS -305 ns). The buffers that timing-driven placement
adds were weak and badly placed: one inverter stood in the pin channel 185 um
from the read register it served, and about 3.4 ns of the worst path (upper
table read data into ``u_window.head_limit``) was wire.

Fix: setup repair on the global placement, before legalization, without pin
swaps so that the placed netlist stays provable against the RTL. L3 then
read +0.51 ns with TNS 0, and its placed, scan-stitched netlist was proved
equal to the RTL. At depth 6 (L13) placement reads +0.69 ns and the match
loop +0.834 ns.

==========  ===========  ===========
Run         Setup WNS    Setup TNS
==========  ===========  ===========
P1          -0.58 ns     -5.9 ns
L1          -1.82 ns     -305 ns
L3          +0.51 ns     0
L13         +0.69 ns     0
==========  ===========  ===========
