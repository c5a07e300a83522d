lzc_lane-12: clean routing and a tree near its registers
========================================================

This run takes the lane at WINDOW 32 from synthesis to GDS. It changes four stages: the SRAM columns
get a narrow gap, placement joins scan inputs back to their flops, the tree stage works without the
unit regions and with copied clock gates, and global routing keeps room in front of the SRAM pins.

Routing
-------

The six markers of lzc_lane-11 lay on the first M3 tracks outside the pin edges. We read the wires
there. The write data of the lower east SRAM also feeds the bypass muxes of u_raw_out_ctrl, which
stand below the column, and those nets ran straight down in front of the pins. Net _1738_ (wd_in[115])
took the two M3 tracks nearest the edge over 17 um and then borrowed a piece of M4 on the track of
wd_in[68], which is the short. No hold buffer or other cell stood within 1 um of the edge, so the
crowding was all wiring. The global router counts those first tracks as free, although every M4 track
along the edge is a pin that has to turn there.

The HEAD floorplan (SRAMs abutted) routed with two markers at the abutments instead. There the upper
SRAM's lowest pin lies 48 nm from the lower SRAM's M4 obstruction, and wide metal needs 72 nm. The
floorplan now leaves two M4 pitches (96 nm) between the SRAMs of a column, which no wire can use. That
alone (lzc_lane-12a) cleared the abutments and left eight markers, all on the east pin edge with the
same pattern as before::

    4 at ( 152.77 61.97 ) - ( 152.86 61.99 ): more nets than tracks
    3 at ( 152.77 109.63 ) - ( 152.81 109.66 ): more nets than tracks
    1 at ( 152.77 51.79 ) - ( 152.86 51.82 ): more nets than tracks

Global routing now keeps 40% of the M3 and M5 capacity in a strip of 1.2 um in front of each pin edge.
We judged the strip at global route and then with one detailed route each:

=====================================  ===========  ================  ==============
Global routing in front of the pins    markers      WNS, global (ps)  WNS, routed
=====================================  ===========  ================  ==============
no strip (lzc_lane-12a)                8            +2.0              not extracted
0.6 um at 50%                          3            -40.3             not extracted
1.2 um at 40% (lzc_lane-12)            0            -32.2             +24.0
=====================================  ===========  ================  ==============

The strip costs the bypass paths into u_raw_out_ctrl.u_data about 30 ps at global route, where the
estimate is pessimistic. On extracted wires they meet, and the worst path is in the decompressor queue.

Clock tree
----------

All 533 tree buffers of the old flow stood in the middle channel or in the port band. The unit
regions are fences, clock and repair buffers join no group, and so the tree builder could not place
a buffer inside either unit. Leaves drove registers up to 80 um away (a leaf wire of 35 ps, slews of
100 ps at the flops), and the branches differed by up to 100 ps. The same rule moved the BUFx8 beside
each SRAM clock pin about 48 um out of its region at legalisation, which is why the SRAM branch gained
only 5 to 25 ps instead of 70 to 110.

The tree stage now removes the regions first, since every unit cell is placed by then. It also copies
each clock gate of more than 32 registers into gates of up to 32 that stand at their registers'
centre, sized ICGx2 or ICGx3 (118 gates become 230), and it drives each SRAM clock through two BUFx12f
from a tap chosen by the lead measured at the pin. The trials ran on the HEAD placement, tree stage
with its repairs, slow corner, placement parasitics:

=================================================  ==========  ==========  ==============  ============
Tree stage                                         skew (ps)   slew (ps)   hold buffers    WNS (ps)
=================================================  ==========  ==========  ==============  ============
HEAD flow                                          117.1       106.1       5,644           -0.7
SRAM branch of two buffers, regions kept           117.1       106.1       4,858           +35.1
gates copied, regions kept                         144.7       104.7       3,598           +14.6
regions removed                                    16.0        36.6        2,713           +25.9
regions removed and gates copied                   15.8        32.8        1,899           +30.0
=================================================  ==========  ==========  ==============  ============

Skew and slew are the tree builder's figures over the register clock pins. With the regions kept,
the builder's own options did not help: smaller sink clusters gave 144 ps of skew and a limit on the
distance between buffers 125 ps. Moving gated groups to other tree nets after the tree gave more hold
buffers, not fewer.

At the typical corner on the routed and extracted lane, the slowest register clock edge is 26.3 ps
(limit 60), where the HEAD tree had 1,836 register clock pins over 60 ps and reached 102.6 ps on
placement parasitics::

    clock pins 7988, slowest edge 26.3 ps at u_decompress_ctrl.u_hold.q[173]$_DFF_P_/CLK

The two tail buffers of the upper SRAMs, whose taps lie about 150 um away, see 83.5 and 79.4 ps at
their inputs at the typical corner. Their outputs and the SRAM clock pins stay under 60 ps.

Scan chains at placement
------------------------

The floorplan and scan check found no complete chain in the placed lane, HEAD included. Setup repair
had put buffers and inverters on flop outputs, with the next flop's scan input behind them, and the
check follows a chain only through single buffers. Placement now joins those scan inputs (195 of them)
back to the flop outputs, and all four chains of 1,996 flops trace again. The extra load cut placement
slack from +43.7 to +13.1 ps and leaves a few slew misses at placement, which the tree stage repairs.

Results
-------

=============================  ===========  ===========  ===========  ===========
Figure                         placement    tree         global       routed
=============================  ===========  ===========  ===========  ===========
WNS (ps)                       +13.1        +23.2        -32.2        +24.0
TNS (ps)                       0            0            -32.2        0
hold (ps), both corners        -6.2         +9.3         +10.1        +3.4
hold buffers added             -            1,869        980          -
routing overflow               -            -            0            -
router markers                 -            -            -            0
area (um2), utilization        12,186 45%   12,490 46%   12,606 47%   12,606 47%
=============================  ===========  ===========  ===========  ===========

The lane has 2,874 hold buffers in all, against 5,644 and 1,572 at the tree and global stages of the
HEAD flow. Global routing left no overflow against the real capacity (103 gcell edges use part of
the 25% reserve). Detailed routing took 72 s and 525,739 um of wire, and the kit has no antenna rules.

Sign-off's slack, electrical and clocks groups then ran on this layout::

    PASS  slack        36 of 36 items passed, 387 s
    FAIL  electrical   10 of 13 items passed, 385 s
        fail slew/func/SS: 13 pins over; worst rebuffer201/A 0.3371 ns (at most 0.32)
        fail port_buffers: 9 ports meet logic with no buffer or pad between: packed_in_ready,
             packed_in_valid, packed_out_offer, packed_out_valid, raw_in_ready and 4 more

The slews are on the scan enable net, which now also reaches the 112 copied gates, and read within the
limit on the flow's own extraction. The ports are the handshake ports that the RTL gates with the reset.
Both are taken up in lzc_lane-13. The clocks group had not finished after 18 minutes and was stopped
for that run.

Not checked here: the clocks group of sign-off, equivalence of the routed netlist with its 112 copied
clock gates (the flow's check runs on the placed netlist), DRC, LVS, power and IR drop.
