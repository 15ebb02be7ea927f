============================================
Partial sign-off of the depth-6 layouts
============================================

L11 and L13 ran the sign-off command on the routed depth-6 layout with
``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``.

L11 failed only ``electrical``::

    fail port_buffers: 140 ports meet logic with no buffer or pad between:
         axi_rst_n, lo_valid, rst_n, s_axi_araddr[10], s_axi_araddr[11] and 135 more

The repairs had removed port buffers they found useless for timing, and
``buffer_ports`` skips inputs under case analysis (``scan_mode``). The floorplan
now buffers ``scan_mode`` by hand, stitching buffers the scan ports, and every
net between a port and its buffer is kept as it stands.

L13 passed placement, grid, antenna, macros, electrical, clocks and routing,
and missed one hold path by 11.6 ps at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.011599 ns (at least 0),
         u_upper_ingress.wr_data[48]$_DFF_P_/Q to u_upper_table.u_ram_hi.u_macro/A_DIN[16];
         1 of 14339 endpoints miss, by 0.0116 ns in all
    figures: setup_slack_ns=0.3528 hold_slack_ns=-0.011599 cell_area_um2=8.9013e+05
             placed_cells=54806 router_violations=0 clock_skew_ns=0.180 port_skew_ns=0.092

===========================  ==========  ==========
Figure                       L13         Limit
===========================  ==========  ==========
setup, func, slow            +0.353 ns   >= 0
hold, func, fast             -0.012 ns   >= 0
hold, scan_shift, fast       +0.088 ns   >= 0
setup, scan_shift, slow      +26.86 ns   >= 0
clock slew (typical)         53 ps       <= 150 ps
router violations            0           0
===========================  ==========  ==========

The flow's hold repair runs with a 0.1 ns margin against its own estimate,
which reads this SRAM data pin about 0.1 ns more kindly than extraction. The
miss is open; the next step is a scripted hold ECO on the routed database
(one delay cell on ``u_upper_ingress.wr_data[48]``), or a larger hold margin
on the SRAM data inputs alone.
