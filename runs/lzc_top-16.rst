lzc_top-16 to lzc_top-18: denser top grid for the IR drop
=========================================================

The whole run lzc_top-signoff-03 failed the top's static IR drop at 2.48% (VDD) and 2.66% (VSS) against
2%, at the lanes (runs/lzc_top-signoff-03.rst). The check puts each lane's power into the grid as one
load, and its current map shows 33 of lane 0's 54 mA leaving through the M5 to M6 cuts of one M6 strap and
then along that strap to the M7 straps, 21.6 um apart. Each crossing of a lane pin and an M6 strap has
two V5 cuts, and each M6 to M7 crossing 28 V6 cuts. With sign-off's sheet resistances (M6 0.38 ohm a
square on a 0.288 um strap) the M6 segment between two M7 straps, loaded along its length with about
3.8 mA, accounts for most of the drop, the V5 cuts for most of the rest.

Both tries were built from synthesis with only flow/top_grid.tcl changed, lzc_top-16 on commit a1e05ce and
lzc_top-17 on commit 233c4ec (whose top flow is the same), each in a folder of its own, and judged by sign-off's IR check alone (signoff run --only ir -D top=FOLDER).

=====================================  ===============  ===============  ===============
figure                                 lzc_top-15       lzc_top-16       lzc_top-17
=====================================  ===============  ===============  ===============
M6 / M7 strap pitch (um)               10.8 / 21.6      5.4 / 10.8       10.8 / 10.8
IR drop VDD / VSS, at lane 0           2.48% / 2.66%    1.42% / 1.52%    1.78% / 1.97%
setup / hold in the flow (ps)          +11.97 / +5.54   -8.00 / +3.71    +9.40 / +5.92
SLVT share (limit 35%)                 29.76%           35.41%           36.74%
=====================================  ===============  ===============  ===============

lzc_top-16 meets the drop with room, but its timing got worse: the flow ends 8.0 ps short, on the
mem_rd_data paths into the dispatcher's east registers, and repair left 35.41% of the cells SLVT, over the
specification's 35%. lzc_top-17 keeps the M6 straps and doubles only the M7 straps, which shortens the
loaded M6 segments by half. It meets the drop, with little room on VSS, and setup and hold in the flow,
but the SLVT share came out at 36.74%.
In lzc_top-17 the share was 29.65% after the clock tree stage (whose setup repair added 3,098 buffers
and changed the threshold of 12,278 cells), 39.53% after global routing and 36.63% after the repair stage,
whose threshold recovery did not bring it under 35%. The stage logs of lzc_top-15 in the build folder are
not complete enough to compare stage by stage.

lzc_top-18 was lzc_top-17 with two more rounds of threshold recovery in the repair stage, at 7 and 4 ps
of setup margin instead of 10, until under 34% SLVT. Neither round changed a cell (the repair log shows no
resized cell), and the share came out at 36.49% with setup +9.5 ps and hold +5.9 ps in the flow, so the
recovery command is not the lever here. That change is not kept either.

Neither grid is kept, and flow/top_grid.tcl stays at lzc_top-15's pitches. The next step is to hold the
SLVT share under 35% on one of the denser grids, whose drop is then met, for example by keeping SLVT out
of the clock tree stage's repair or by an own pass that swaps SLVT cells with slack back to LVT.
