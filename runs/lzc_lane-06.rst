lzc_lane-06: setup repair at placement
======================================

lzc_lane-05 missed the clock at placement by 28 ps, in the compressor's comparators::

    u_compressor.ring[2]$_DFF_P_/QN (SDFHx1)       96.4
    u_compressor._08721_/Y (INVx2)                 60.0   fan-out 6
    rebuffer2035/Y (BUFx3)                        102.6   fan-out 15
    rebuffer2036/Y (INVx2)                         90.3   fan-out 14
    rebuffer2037/Y (BUFx3)                         92.8   fan-out 19
    ... six gates of the match and start test ...
    u_compressor.start_held[22]$_DFF_P_/D         864.7   slack -28.3

Each ring byte feeds four times WINDOW comparators, and the buffer tree that repair_design built for it
took 285 ps of the 836 ps. This is the known risk of the comparators, and it is a flow matter: the
placement stage ran no setup repair. It now runs repair_timing -setup between repair_design and
legalisation, and repair_design once more for the slews that the split trees leave.

On the same stitched database of lzc_lane-05, setup repair took the worst slack from -28.3 ps to
+43.0 ps, with 11,705 cells resized (7,872 to another threshold) and 183 buffers. The next RTL,
placed with the new stage (lzc_lane-06), reached +49.5 ps.

==========================  ===========  ================  ===========
Worst slack by unit (ps)    lzc_lane-05  -05 with repair   lzc_lane-06
==========================  ===========  ================  ===========
selection loop              7.2          79.3              72.7
compressor                  -28.3        59.1              61.4
packer                      -6.3         94.7              82.9
crossbar and line register  61.3         153.8             123.8
source resolver             -0.0         46.9              55.7
SRAM reads                  427.1        433.2             423.2
SRAM writes                 45.1         147.7             140.9
input ports                 255.0        255.0             250.4
output ports                93.7         117.1             115.0
==========================  ===========  ================  ===========

lzc_lane-06 has 41,430 cells, of which 2,140 (5.2%) are SLVT, and it is equivalent to its RTL. Its
worst paths are in the selection loop (start_held to copy_set), the source resolver and the
decompressor's token queue, all within 75 ps, so none is an RTL fault at this stage. The selection
loop's 73 ps is the margin that ECO 1 (lazy matching) will draw on, and it is measured here with ideal
clocks and placement parasitics only.

Not checked: clock tree, routing, extracted parasitics, the fast corner, the shift mode. Hold at the
SRAM inputs reads -6 ps with ideal clocks and is left to the clock tree stage.
