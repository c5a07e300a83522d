lzc_top-02: top placement with lane views
=========================================

The top was placed with the lanes of lzc_lane-06 as abstracts (LEF and slow Liberty from the placed
lane, timed without port driving cells). The die is 807.0 x 403.9 um with a 92.9 um spine, from lanes
of 190.9 x 149.0 um and 10.8 um channels. Setup repair took the worst slack from -299.5 ps
(lzc_top-01) to -186.1 ps and the total from -27,916 ps to -1,256 ps.

All remaining misses are the four handshake outputs that core_rst_n gates at the edges::

    mem_rd_ready (output)    319.00  496.48  -177.48
    mem_wr_valid (output)    319.00  464.66  -145.66
    host_wr_ready (output)   499.00  553.89   -54.89
    host_rd_valid (output)   499.00  526.57   -27.57

The constraints bound core_rst_n to one core period, less the output budget of the port, so that the
outputs fall before the next clock edge. core_rst_n enters at the north centre, and these outputs leave
at the west and east edges of the spine, some 400 um across and 200 um down. On the memory side
that leaves 319 ps for about 600 um of wire, which no repair reaches. This needs a decision outside the
flow: a second core reset pin at each edge, or a bound of more than one period for the reset's
combinational path to these ports, with its reason in the constraints.

The placement also holds about 20,000 buffers (12,061 from timing-driven placement, 5,153 for load
slew), mostly on the 256-bit broadcast and collector buses that span the spine. They are counted in
the 37,120 placed cells; synthesis gave 16,163.

Not checked: scan swap and stitch of the top (the top keeps its plain flops for now), clock tree,
routing, the grid against the deck's via spacing, the fast corner and the shift mode.
