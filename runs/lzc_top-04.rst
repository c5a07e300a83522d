lzc_top-04: top with scan chains and edge synchronizers
=======================================================

Since lzc_top-02 the top swaps its flops to scan flops and stitches them into chain 32 (7,175 flops on
core_clk) and chain 33 (150 flops on hclk). The two edge reset synchronizers are fixed in the middle
rows of the spine at the west and east die edges, beside the handshake ports that they gate, before
global placement. In functional mode the scan outputs are now timed for hold only, because they show
the last flop of each chain, which nothing outside samples there; shift mode times their setup.

====================  ===========  ===========  ===========
Figure                lzc_top-02   lzc_top-03   lzc_top-04
====================  ===========  ===========  ===========
WNS (ps)              -186.1       -200.0       -157.2
TNS (ps)              -1,256       -4,709       -796
failing endpoints     4            over 25      14
placed cells          37,120       35,304       35,708
====================  ===========  ===========  ===========

The misses of lzc_top-04, with ideal clocks and placement parasitics::

    u_reset_west.held$_DFF_PN0_/RESETN   925.28  1050.09  -124.81   core_rst_n bound
    mem_rd_ready (output)                319.00   476.22  -157.22   core_rst_n to the gated output
    host_rd_valid (output)               499.00   604.40  -105.40   core_rst_n to the gated output
    g_lane[0].u_lane/packed_in_data[57]  802.16   821.25   -19.09   east bus to the far west lane
    u_mem_collector.u_output.took_q/D    835.96   854.39   -18.43

The reset misses come from the plan, not from the flow. core_rst_n enters at the north centre and must
reach the synchronizers at both die edges, about 400 um away, and through the edge gates the four
handshake outputs, within one core period less the port budget. With the synchronizers at the centre
(lzc_top-02) the gate outputs missed by up to 177 ps; with them at the edges the asynchronous pins miss
instead. Either the reset port moves to the edges (one pin at each), or the constraints give the reset's
paths more than one period, with the reason written beside them. The specification must decide which.

lzc_top-03 showed 60 ps misses on mem_wr_data that lzc_top-04 did not: the east output register is not
held at the east edge, and where timing-driven placement leaves it varies from run to run. Placing the
edge registers beside their ports, as was done for the synchronizers, is the next flow step. The lane
input misses of up to 19 ps are on the memory-side broadcast bus to lane 0, the farthest from the
east edge, and belong to the spine's repeater placement.

Not checked: clock tree, routing, the fast corner, the grid against the deck's via spacing, and the
top's equivalence.
