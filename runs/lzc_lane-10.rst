lzc_lane-10: the lane from placement to GDS
===========================================

This is the first run of the lane past placement, on the RTL with WINDOW at 63 (lzc_lane-09's). The
new stages are the clock tree, global routing, detailed routing, fill with extraction, and the GDS
merge, each with its own make target, database and DEF.

Clock tree. The SRAM clock pins are taken off core_clk before the tree is built, because the tree
builder would put the four SRAMs on a macro tree of their own. After the tree each SRAM gets a BUFx8
beside its clock pin, fed from the nearest tree net that arrives 70 to 110 ps before the registers'
mean. Clock wires are estimated on M5. The port budgets are read again once the tree stands, and setup
and hold are repaired over the slow and fast corners together, with 10 ps of hold in hand::

    Latency 296.6 - 416.8 ps, skew 120.1 ps, largest slew at a register 112.1 ps
    register latency 324.5 ps over 8387 clock pins
    u_raw_sram.u_macro: clock from clknet_8_5_0_core_clk, 75.5 ps ahead, 73.2 um away
    Inserted 5649 hold buffers.

The skew is between the free registers and those behind the 118 clock gates. The free ones arrive
within about 40 ps of each other, the gated ones up to 100 ps later, and the tree builder balanced the
two only coarsely. The other settings we tried did no better. Most hold buffers went onto the scan
inputs of neighbouring flops on different branches, not onto the SRAM inputs.

Routing. Global routing on M2 to M5 left no overflow against the real capacity (53 gcell edges use part
of the 25% reserve). Detailed routing left two spacing markers on M4, where the lowest pin of an upper
SRAM meets the lower SRAM's obstruction in each column. The next run places the two SRAMs of a column
two rows apart. The kit has no antenna rules, so the antenna check found nothing.

=================================  ==========  ==========  ==========  ==========
Figure                             placement   tree        global      routed
=================================  ==========  ==========  ==========  ==========
WNS (ps)                           +49.5       +17.6       +0.0        +36.9
hold (ps), both corners            -6.7        +8.8        +11.0       +5.1
routing overflow                   -           -           0           -
router markers                     -           -           -           2
area (um2), utilization            12,645 45%  -           -           13,316 48%
=================================  ==========  ==========  ==========  ==========

Placement and tree figures are estimates, the routed ones come from extraction with the platform's
rules. The GDS was merged by KLayout from the filled DEF, with 222 cell layouts kept as instances and
the SRAM left as its LEF view, since the kit ships no layout for it.

Not checked or failed: the clock slew at the typical corner (not measured on this run); one data pin
over the Liberty slew limit (u_decompress_ctrl.u_hold.q[254]/D, 370 ps against 320); the two router
markers; the shift mode; and sign-off itself. Soon after this run the RTL changed to WINDOW = 32, so its
views were not written.
