lzc_top-05: port registers at the edges
=======================================

lzc_top-03 and lzc_top-04 showed that timing-driven placement leaves the port registers wherever their
other connections pull them, and that the result moves from run to run (mem_wr_data missed by 60 ps in
one run and met in the next). The top's first placement stage now fixes, before global placement,
every register that a host or memory pin reaches through buffers and inverters alone, in the rows
nearest its pin and from the die edge inwards, clear of the taps: 821 registers at the west edge and
844 at the east edge, the two edge reset synchronizers among them. Pins that reach more than four
registers drive enables (mem_wr_ready and host_rd_ready), and their registers stay free.

====================================  ===========  ===========
Figure                                lzc_top-04   lzc_top-05
====================================  ===========  ===========
WNS (ps)                              -157.2       -149.7
TNS (ps)                              -796         -581
failing endpoints                     14           13
worst lane input (ps)                 -19.1        -7.4
core_rst_n to the synchronizers (ps)  -124.8       -5.4
====================================  ===========  ===========

Of the 13 endpoints that still miss, ten lie on paths from core_rst_n, which the plan brings in at the
north centre (lzc_top-04 gives the choice that the specification must make). The worst of the others::

    mem_wr_valid (output)                           289.00  312.08  -23.08
    g_lane[3].u_lane/raw_in_data[117] (lzc_lane)    794.61  802.03   -7.42
    u_mem_collector.repeat_valid$_DFF_P_/D          836.02  840.01   -3.99

mem_wr_valid comes from the output stage's valid register (u_mem_collector.u_output.hold_valid)
through the reset gate. The gate keeps that register off the fixed list, and placement leaves it five
buffers (180 ps) from the edge. Fixing the registers behind the edge gates as well is the next step.
These figures have ideal clocks and placement parasitics.
