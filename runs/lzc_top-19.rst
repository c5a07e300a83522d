lzc_top-19 to lzc_top-21: a grid over each lane, SLVT by path, budgets on extracted wires
==========================================================================================

The whole run lzc_top-signoff-03 on lzc_top-15 failed the top's static IR drop alone, at 2.48% on VDD and
2.66% on VSS against 2%. Denser straps over the whole die met the drop (lzc_top-16 and lzc_top-17) but took
tracks from the spine's buses, and the repairs then pushed the SLVT share over 35%. These three builds
take on the three causes one by one. Each was built from synthesis with the flow of commit 6aac7f1 or a
step before it, in a folder of its own, with 4 threads.

Grid over the lanes
-------------------

The sign-off drop analysis loads each lane pin (a vertical M5 strap) at its midpoint, and with M6 straps
every 10.8 um and M7 straps every 21.6 um, 33 of lane 0's 54 mA left through one M6 strap and ran up to
10.8 um along it. flow/top_grid.tcl now gives every lane instance a grid of its own, M6 every 5.4 um with a
VDD and VSS pair on the lane's centre line and M7 every 10.8 um straight above every other pair of lane
pins. The lane's M7 straps are made supply pins of the top, as the spine's are. The spine keeps its
pitches. The own estimate (make top-grid-estimate, lanes loaded at 37.7 mW each, spine unloaded) gives the
same 2.48% and 2.66% as sign-off on the old grid, and 0.34% on both rails on the new one (doc/plan.rst,
Top power grid, has the table). The grid is the same in all three builds.

Port budgets on extracted wires
-------------------------------

runs/flow_signoff_timing.rst found that the threshold and finishing stages read the constraints before the
parasitics, so the port budgets counted from an east dispatcher register that stands at the mean clock
arrival only on unrouted clock nets, and the flow read the input paths 11 to 13 ps better than sign-off.
Both stages, and the repair stage's extracted timing, now read the constraints on extracted wires and the
parasitics again after them. The threshold stage's bound went from 15 to 5 ps. On lzc_top-15's repair
database the flow then reads -1.51 ps, where it read +10 ps before, which is what sign-off saw.

SLVT by path
------------

lzc_top-19 kept the old rule, with SLVT open to every repair. lzc_top-20 kept it out of every repair. The
threshold stage then swaps cells to SLVT one at a time along the worst path of each endpoint that keeps
under 5 ps, from the endpoint back, and takes back any swap that brings the hold slack through the cell
under 5 ps. lzc_top-20 ended the repair stage at -35.9 ps, and the swaps left one path at -2.6 ps, from
mem_wr_ready into u_mem_collector.u_output.hold_control, every cell of it already SLVT and its register
clocked 94 ps before the mean. lzc_top-21 lets the repair stage's setup repair on extracted wires use SLVT
on the paths it mends, and keeps it out of placement, tree and global routing repair.

=====================================  ===============  ===============  ===============  ===============
figure                                 lzc_top-15       lzc_top-19       lzc_top-20       lzc_top-21
=====================================  ===============  ===============  ===============  ===============
SLVT after placement                   26.08%           27.44%           0.38%            0.38%
SLVT after the clock tree              13.98%           19.47%           0.28%            0.28%
SLVT after global routing              29.41%           33.98%           0.23%            0.23%
SLVT after the repair stage            29.68%           30.19%           0.19%            4.61%
SLVT after the threshold stage         29.76%           31.13%           1.50%            5.30%
setup after global routing (ps)        n/a              -106.5           -71.1            -71.1
setup after the repair stage (ps)      n/a              -0.5             -35.9            +3.8
cells made SLVT by the path swaps                       189              476              306
setup / hold, final stage (ps)         +11.97 / +5.54   +4.85 / +2.44    -2.60 / +3.27    +8.59 / +5.04
cells (no taps or fill)                45,236           48,821           49,191           49,396
=====================================  ===============  ===============  ===============  ===============

The setup figures of lzc_top-15 were read with the old budgets, which are 11 to 13 ps too kind. The
stage logs of lzc_top-15 do not hold setup after global routing and after the repair stage on the same
budgets, so those cells are left empty. lzc_top-21 keeps the cell count of lzc_top-19 within 1.2%, with
about 12,600 fewer SLVT cells. The port registers stand within 24.0 ps of the mean at the slow corner
(final stage's report), inside the 30 ps of the port budgets.

lzc_top-21 went to a whole sign-off run, lzc_top-signoff-04 (runs/lzc_top-signoff-04.rst). It failed
two checks, each on one item, and both led to a change of the flow.

lzc_top-22 and lzc_top-23
-------------------------

Sign-off read one path of lzc_top-21 at -1.1 ps, from u_host_collector.u_output.took_q through six SLVT
buffers to u_hold.q[127], which the flow read at more than +8.6 ps. Sign-off's extraction gives long nets
more delay than the router's (runs/flow_signoff_timing.rst found up to 39 ps on the spine's longest nets),
so the threshold stage now swaps cells on every path under 15 ps instead of 5. Its first try at 15 ps
made setup worse, -29.9 ps, and broke the stage's own hold bound. It had swapped cells of the clock
network too, whose faster clocks take from every path they capture. The stage now leaves every cell that
drives a clock net or a clock pin alone, and the same run then ended at +14.4 ps. The repair stage's release of SLVT had also released the SLVT masters of the barred thin
cells, and lzc_top-21 held HB1xp67 and BUFx2 SLVT cells; those are barred again. With both changes the
top is lzc_top-22.

The one DRC marker of lzc_top-signoff-04 (V0.M1.AUX.3 at 317.78, 197.24) lies on an OR2x2's B pin, where
the router joined two V1 cuts with a piece of M1, which widened the metal over the cell's V0 cut. The
top's detailed routing now starts at M2, as its global routing always did, so the router draws no M1.
lzc_top-23 is lzc_top-22 with that change, rebuilt from synthesis in a new folder (in about ten minutes
with 4 threads).

=====================================  ===============  ===============  ===============
figure                                 lzc_top-21       lzc_top-22       lzc_top-23
=====================================  ===============  ===============  ===============
cells made SLVT by the path swaps      306              1,075            577
SLVT share                             5.30%            5.28%            1.42%
router markers                         0                0                0
setup / hold, final stage (ps)         +8.59 / +5.04    +14.41 / +3.69   +10.06 / +4.27
cells (no taps or fill)                49,396           50,214           48,861
=====================================  ===============  ===============  ===============

The sign-off checks run on lzc_top-23 are listed in runs/lzc_top-signoff-04.rst. Its fast-corner
reports read hold at -2.5 ps from mem_rd_data[13] into u_dispatcher.u_east.g_entry[1].q[13].

lzc_top-24
----------

Two things made that path look safe in the flow. First, the constraints take one reference register for a
clock's port budgets, the one nearest the mean arrival at every corner loaded. Sign-off times one corner
at a time and so takes the register nearest the fast corner's mean for fast-corner hold, while the flow,
with both corners loaded, took u_counters.event_q[1] for both. In a session on lzc_top-23's final database
the path read +4.27 ps as the flow read it and +1.92 ps against the fast corner's own register
(g_entry[1].q[86]). The stages from the clock tree on now read the constraints through
read_top_constraints (flow/top_clocks.tcl), which gives every -min port budget once more against the fast
corner's register, so that the worse of the two counts. Setup is unchanged by it.

Second, the threshold stage had made the path's five hold buffers SLVT one by one for setup, taking its
hold from 10.15 ps at the end of the repair stage to 4.27 ps, because a swap was only refused below 5 ps.
Its swaps must now keep the repair stage's hold margin of 10 ps. The 4.4 ps that remain between +1.92
and sign-off's -2.5 ps come from sign-off's extraction, which moves the capture register's clock 4 ps
later than the reference's on this path.

lzc_top-24 is lzc_top-23's flow with both changes, rebuilt from the clock tree stage (commit 08c1d73).

=====================================  ===============  ===============
figure                                 lzc_top-23       lzc_top-24
=====================================  ===============  ===============
hold buffers taken out, repair stage   33 and 57        80 and 356
registers made SLVT behind inputs      0                76
cells made SLVT by the path swaps      577              807
SLVT share                             1.42%            2.51%
router markers                         0                0
setup / hold, final stage (ps)         +10.06 / +4.27   +5.82 / +7.63
cells (no taps or fill)                48,861           49,112
=====================================  ===============  ===============

The hold figure of lzc_top-23 is the old reading. The one endpoint under 15 ps of setup on lzc_top-24
is u_mem_collector.u_output.hold_control, from mem_wr_ready through six SLVT cells, a port path of the
kind on which the flow and sign-off agree within 0.5 ps. The worst hold in the flow is +7.63 ps, at the
scan input of an east dispatcher register.

lzc_top-25
----------

The stopped whole run lzc_top-signoff-05 on lzc_top-24 read four spine-to-lane paths at up to -4.9 ps,
which the flow read at +15 ps, because the router's own extraction counts every via at 0 ohm
(runs/lzc_top-signoff-05.rst). The repair, threshold and finishing stages now write their DEF and time
the top on OpenROAD's extraction of it with the platform's via resistances (flow/extract_rc.tcl), which
read lzc_top-24 within 0.3 ps of sign-off. lzc_top-25 is lzc_top-24's flow with that change (commit
5de6679), rebuilt from the clock tree stage. Each extraction takes about 2.5 minutes.

=====================================  ===============  ===============
figure                                 lzc_top-24       lzc_top-25
=====================================  ===============  ===============
setup after the repair stage (ps)      +1.53            +2.52
registers made SLVT behind inputs      76               68
cells made SLVT by the path swaps      807              856
SLVT share                             2.51%            2.59%
router markers                         0                0
setup / hold, final stage (ps)         +5.82 / +7.63    +2.45 / +8.42
cells (no taps or fill)                49,112           50,125
=====================================  ===============  ===============

On lzc_top-25 the one endpoint under 15 ps is again u_mem_collector.u_output.hold_control, from
mem_wr_ready, at +2.45 ps. The spine-to-lane paths now keep 15 ps on the new extraction.

Not checked
-----------

lzc_top-19 and lzc_top-20 were judged in the flow only. A sign-off IR check on lzc_top-19 was stopped
before it reported, to leave the machine to the whole run on lzc_top-21. The own grid estimate leaves the
spine unloaded, so it says nothing about the spine's own drop (1.3% in lzc_top-signoff-03).
