lzc_lane sizing: WINDOW 63 and 32
=================================

WINDOW sets the number of match offsets, and so the 4 x WINDOW byte comparators and the width of the
candidate sets in the compressor. We synthesized the lane twice from the same RTL (commit 415e195) with
the flow's synthesis stage and the lane's functional SDC, changing only the default of WINDOW in
rtl/lzc_lane.sv.

======================  ==========  ==========
Figure                  WINDOW 63   WINDOW 32
======================  ==========  ==========
synthesized cells       36,314      33,940
cell area (um2)         11,472      11,130
======================  ==========  ==========

The specification plans 26,000 cells for the lane and allows WINDOW from 32 to 63. Both settings lie
above the estimate, so WINDOW is set to 32, the value nearest to it. The difference of 2,374 cells is the
comparators and candidate sets of the 31 dropped offsets. The rest of the excess over the estimate is
the decompressor (about 18,600 cells of the lane at either setting), whose 16 byte selects of 68 sources
and two-stage source resolver are needed for 16 bytes a cycle, and the lane's port stages and slot tables.
Nothing was padded or cut to reach a count. Throughput is unchanged, because the selection loop still
decides four positions a cycle. The decompressor takes every offset up to 63 at either setting.

Not checked here: placement and timing at WINDOW 32, which the next lane runs give.
