lzc_lane-01: first placement of the lane
=========================================

The lane RTL of the day went through synthesis, floorplan, grid, pins, scan swap, stitch and placement in
one make call. Synthesis gave 46,198 cells. The floorplan script sized the core from the netlist at
196.1 x 152.8 um, which is 46% utilization with the 10% growth allowance, against the planned
165 x 128 um for 26,000 cells.

Placement met the clock with ideal clocks at the slow corner::

    worst slack max 3.00
    tns max 0.00
    worst slack min 11.53
    [INFO GPL-1019] Final overflow: 0.0969
    swapped 7701 flops to SDFHx1
    chain 0: 1925 flops ... chain 3: 1926 flops

The SRAM sides were chosen correctly, but by a narrow vote::

    u_decompressed_sram.u_macro: decompress (1812 compress, 2822 decompress pins)

The vote counted every pin on every net of an SRAM, so the clock, reset and test nets, which reach
both paths, outweighed the data nets. The floorplan now counts only nets of up to 16 pins.

=============================================  ===========  ==========
Figure                                         lzc_lane-01  next run
=============================================  ===========  ==========
decompressed SRAM, compress : decompress pins  1812 : 2822  0 : 1034
WNS at placement                               3.00 ps      3.3 ps
=============================================  ===========  ==========

Not checked: routing, clock tree, hold with a real tree, the fast corner and the shift mode.
