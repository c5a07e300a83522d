lzc_top-07 to lzc_top-10: clock trees, routing and GDS of the top
==================================================================

These are the first routed tops, each built from synthesis to GDS with the routed lane of lzc_lane-14
as its block. lzc_top-07 is on the RTL with the synchronized core reset (commit 47cb2ed), and lzc_top-08
to lzc_top-10 are on d1e5710, which only rebuilds the reset synchronizer's scan select. lzc_top-10 is
lzc_top-09 with one more step in the repair stage, from the same routes. The routed lane
is 187.056 um wide where the placed views of the earlier tops gave 186.192 um, so the die grows to
791.4 x 395.8 um. The lane pins kept their order but moved along the edge, and the floorplan follows the
LEF, so nothing was set by hand. With the edge gates and the reset trunk gone, the global placement
stage fixes only the port registers beside their pins.

The three runs, on the slow corner for setup and both corners for hold. Placement has ideal clocks and
placement estimates, the tree stage propagated clocks, global routing the estimates of the routes, and
the last column extracted wires after the repair stage:

==========================  ==============  ==============  ==============  ==============
WNS / TNS / hold (ps)       placement       tree            global          finished
==========================  ==============  ==============  ==============  ==============
lzc_top-07 (47cb2ed)        +24.1 / 0       -27.3 / -37     -50.2 / -219    +3.0 / 0
                            / -6.3          / +1.0          / +10.0         / +10.4
lzc_top-08 (d1e5710)        -0.2 / -0.2     -149.6 / -4017  -102.4 / -1878  -68.5 / -656
                            / -6.3          / +2.9          / +10.0         / +12.8
lzc_top-09 (d1e5710)        +35.2 / 0       -94.8 / -1534   -69.9 / -3165   -43.5 / -1864
                            / -6.3          / +2.1          / +10.0         / +12.2
lzc_top-10 (d1e5710)        as lzc_top-09   as lzc_top-09   as lzc_top-09   -18.6 / -222
                                                                            / +6.9
==========================  ==============  ==============  ==============  ==============

Every run routed with no router markers and no global routing overflow (up to 185 gcell edges over the
adjusted capacity, all with free tracks). lzc_top-10, which build/lzc_top holds, has 46,132 cells
besides taps and fill after 16,375 from synthesis, 14,933 of them SLVT (32.4%), and 9,802 hold buffers
(6,001 at the tree, 2,119 on the global routes and 1,682 in the repair stage). The run of lzc_top-09
from global placement to the picture took 13 minutes, of which detailed routing took 5, and the repair
stage of lzc_top-10 with finishing and GDS 5 more.

Clock trees
-----------

The lanes' clock pins are sinks of the core_clk tree. The tree builder reads each lane's insertion delay
from the clock tree path arcs of its timing view (124 to 246 ps at the slow corner, 82 to 148 ps at the
fast one) and drives the lane pins early by that much, so that the lane flops and the top's registers
see the same edge. flow/top_clocks.tcl counts every register of the top and, apart, those on port paths
and the lanes' pins. On the finished lzc_top-10::

    clock core_clk slow: 7178 registers, insertion mean 541.8 ps, 506.4 to 561.4, skew 55.0 ps
    clock core_clk slow: 1672 port registers, -23.9 to +14.7 ps from the mean, worst 23.9 ps
    clock core_clk fast: 7178 registers, insertion mean 320.1 ps, 303.4 to 333.4, skew 30.0 ps
    clock core_clk fast: 1672 port registers, -7.9 to +11.2 ps from the mean, worst 11.2 ps

The lane pins arrive between 296 and 307 ps at the slow corner, so the lanes' latest flops stand 5 to
17 ps after the top's mean. hclk has 150 registers within 1.1 ps. The tree itself keeps the port registers
within 9 ps of the mean on placement estimates. Routing the clock nets widened that to 31.4 ps in
lzc_top-07, over the 30 ps allowed, so the repair stage puts a buffer before the clock pin of each port
register more than 24 ps ahead of the mean (127 registers in lzc_top-09, 14 in lzc_top-10).

Each clock gate that clocks more than 32 registers is copied for groups of up to 32 that lie together,
as in the lane. With the east output register's gate left whole, its clock came 195 ps before the
registers'.

What was changed on the way
---------------------------

Lane abstract. The lane's hand-off LEF closes M1 to M5 over the whole outline, from 23 nm outside it.
On a trial route of the earlier RTL the router took 21 minutes and left 5,143 markers, 4,812 of them
shorts of wires into the M3 lane pins with that obstruction. The top now writes its own abstract of the
routed lane, with the lane's real shapes within 1 um of the outline (tools/ says how), and every route
since has finished in 4 to 5 minutes with no markers.

Electrical repair on the routes. On global routes the router's electrical repair buffers every net into
or over a lane for sharp edges, against crosstalk that no limit of ours asks for: 12,857 buffers on
12,645 nets, and setup fell from -98 to -505 ps. The global routing and repair stages now mend slews by
placement estimates. That finds the real misses, such as a scan enable net of 250 um left on one BUFx3
by setup repair, with 700 ps slews.

Repair settings. Setup repair on the routes of lzc_top-07 stopped at -79.7 ps and -17,449 ps TNS, since
it judged a percent of period to be worth no more than 1.9% of area, with 63,000 um2 of the spine free.
With the router's own settings in tools/ it reached -50.2 ps and -219 ps on the same tree.

Repair stage. Between routing and fill the top is extracted, repaired for setup, slews and hold, and
the changed nets are routed again, in about two minutes. On lzc_top-07 it took setup from -41.3 to
+3.0 ps by 27 resized cells. It also brings SLVT back under the specification's 35%: the repairs had
reached 35.4%, and cells with slack now get a slower threshold at the same size, keeping 5 ps.

Control registers of the enables. In lzc_top-08 placement left the memory side's took_q in the middle
of the spine, and the logic that it shares with hold_control went with it, so hold_control missed by
68.5 ps beside its pin. lzc_top-09 also fixes beside the pin the few registers that mem_wr_ready and
host_rd_ready reach through logic alone, which cleared those registers.

Repair buffers. Placement repair no longer uses BUFx2 or BUFx3, which it had strung along the spine's
buses at about 75 ps a stage on the routes.

The remaining misses
--------------------

In lzc_top-09 every endpoint that missed was an enable of the copies of the memory output register's
clock gate (u_mem_collector.u_output.u_hold.u_gate.u_cell and its copies), which mem_wr_ready drives.
The input arrives 590 ps after the mean clock, with 5% derate on a tree of about 540 ps. The gate's
clock arrives about 80 ps before the registers', because the gate drives a branch of the tree, and the
ICG cell asks for 83 ps of setup at the slow corner with a 108 ps edge on its enable, which the plan's
150 ps for this path does not allow for. Copying the gates for groups of 16 instead of 32 changed
nothing (-145.9 against -149.6 ps at the tree stage of lzc_top-08), and setup repair on the extracted
wires did not move the path.

The gate's registers stood 22 ps ahead of the mean, so lzc_top-10 delays the gate instead. The repair
stage now puts a buffer before the clock pin of each gate whose registers are on average more than
15 ps ahead (91 gates), before the port registers are looked at. The same endpoints still miss, by
less::

    u_mem_collector.u_output.u_hold.u_gate.u_cell_copy6/ENA (ICGx3_ASAP7_75t_R) 1248.17 1266.77  -18.60
    u_mem_collector.u_output.u_hold.u_gate.u_cell_copy5/ENA (ICGx3_ASAP7_75t_R) 1248.77 1267.23  -18.46

Closing the rest needs a change of the design or its budget, such as an enable that the register's own
mux takes instead of a clock gate, or a registered copy of mem_wr_ready.

Sign-off
--------

Sign-off's groups were started on lzc_top-10 and passed placement (4 of 4 items) on lzc_top-09, with
antenna not applicable on ASAP7; the other groups had not reported when this was written. Its own
timing scripts for the functional mode, run by hand on its extracted lzc_top-10, read:

=======  ===========  ============  =========================
corner   setup (ps)   hold (ps)     slews over 320 ps
=======  ===========  ============  =========================
SS       -24.5 (5)    met           271
TT       met          met           61
FF       met          met           48
=======  ===========  ============  =========================

The setup misses are the same gate enables, 6 ps worse than the flow read. The slews are mostly on the
scan enable nets (core_rst_n_central/SE 938 ps, the west input buffer's clock gates 556 ps), where the
flow read 5 misses. Its repairs judge slews by placement estimates, and these nets come out far longer
on the routes, so the scan enable needs a tree of its own at the tree stage, or a repair on extracted
wires that does not buffer for crosstalk.

Not checked: sign-off's verdicts for routing, macros, grid, clocks, electrical, sdc, constrained and
exceptions, the shift mode, sign-off's drc, lvs, ir and power groups, and flat timing through the
lanes. The constrained group is expected to fail on the reset synchronizer's first D pin until
core_rst_n gets an input delay (see flow/top_checks.tcl).
