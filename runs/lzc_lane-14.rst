lzc_lane-13 and lzc_lane-14: electrical fixes, the current RTL and the routed views
===================================================================================

Sign-off's electrical group failed lzc_lane-12 on two counts (runs/lzc_lane-12.rst): 13 slews over
the 320 ps limit on the scan enable net, and 9 ports that meet logic with no buffer. lzc_lane-13 took
both up on the same placement, and lzc_lane-14 carries everything to the RTL with the packer of commit
eb802db (34,189 cells after synthesis, 33,940 before).

Ports. The RTL gates the lane's handshake ports with the reset, so packed_in_ready, packed_in_valid,
packed_out_grant, packed_out_offer, packed_out_valid, raw_in_ready, raw_in_valid, raw_out_class,
raw_out_error, raw_out_grant, raw_out_offer and raw_out_valid met an AND gate or a complex gate at the
pin. The tree stage now puts a BUFx4 at each port whose net reaches a cell that is neither a register,
a buffer nor an inverter (twelve ports).

Slews. In lzc_lane-13 the repairs kept 10% of each slew limit in hand, and sign-off still read 353 ps
on the same net. The functional SDC holds scan_en and scan_mode at 0 by case analysis, and the flow's
timer then computes no slew on their nets, so repair never saw them. The tree and global routing
stages now release the two ports for the electrical repair alone, which found 54 slew misses at the
tree stage where it had found 11.

SRAM clocks. With the new packer the upper west SRAM's clock reached only 57 to 69 ps ahead from taps
112 to 205 um away, and the tree stage stopped. A wire of more than 100 um from the tap now gets a
BUFx12f halfway, and the two upper SRAMs take their clocks from the root net at 78 and 81 ps ahead.

Router. On lzc_lane-14 the first detailed route left one M4 short at the lower east SRAM's pin edge
(153.65, 54.34). A second call from the same wires cleared it in 7.8 minutes, and the route stage now
makes that call whenever markers remain. That second call ran once on the stage's database, which was
then taken as the stage's result; make did not run the route stage again from the start with the new
step.

=============================  ===========  ===========  ===========  ===========
lzc_lane-14                    placement    tree         global       routed
=============================  ===========  ===========  ===========  ===========
WNS (ps)                       +7.3         +19.9        -10.8        +27.5
TNS (ps)                       0            0            -31.7        0
hold (ps), both corners        -6.2         +9.7         +10.3        +2.6
hold buffers added             -            1,788        804          -
routing overflow               -            -            0            -
router markers                 -            -            -            0
area (um2), utilization        12,246 45%   12,544 46%   12,662 47%   12,662 47%
=============================  ===========  ===========  ===========  ===========

The routed lane has 40,357 cells besides taps and fill (915 SLVT, 2.3%), 2,606 hold buffers and
530,000 um of wire. lzc_lane-13, on the older packer, met setup by 44.0 ps and hold by 4.5 ps on
extracted wires, also with no router markers.

Views. The GDS was merged from the filled DEF with 234 cell layouts, the SRAM as its LEF view. The
slow and fast Liberty views were written from the SDC without its driving cells, each in a session of
its own with the extracted SPEF, beside the abstract LEF, the netlist final.v and final.spef. The clock
to output of packed_in_ready starts at 331.9 ps in the slow view and 189.4 ps in the fast one. Without
the driving cells, the view sessions read hold at -1.0 ps (slow) and -5.2 ps (fast) on the lane's input
paths, against +2.6 ps with them. The top's own drivers decide those paths. runs/lzc_lane_routed.png
shows the routed lane.

The typical-corner clock report reads::

    clock pins 8005, slowest edge 24.4 ps at u_decompressor.u_crossbar.line[76]$_DFFE_PP_/CLK
    sram_clock_buffer_u_incoming_sram/A    60.00   64.84   -4.84 (VIOLATED)

The register clock pins are well inside 60 ps. The input of the upper east SRAM's tail buffer, fed
from the root net over about 200 um with one repeater, is 4.8 ps over 60 ps at the typical corner.

Sign-off's slack, electrical and clocks groups ran on lzc_lane-14 (signoff run with --only
slack,electrical,clocks)::

    PASS  electrical   13 of 13 items passed, 704 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 705 s
            note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 1604 s
    figures: period_ns=0.909 setup_slack_ns=0.03583 hold_slack_ns=0.007039

The worst slew is now 314 ps against 320 (rebuffer1380/A, slow corner). The clocks group took 27
minutes with four cores.

Not checked: the other sign-off groups, equivalence of the routed netlist with its 112 copied clock
gates (the flow's check runs on the placed netlist), sign-off of lzc_lane-13 beyond the slew report,
DRC, LVS, power and IR drop. The top still reads the placed lane's views, and
its clock tree and global routing were not started.
