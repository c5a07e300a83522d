lzc_lane-15 and lzc_top-11 to lzc_top-13: the lane rebuilt, and the top's setup and slews closed in the flow
==========================================================================================================

The build folder was empty at the start of these runs, so both levels were built again from synthesis
with the committed flow, on the frozen RTL (d1e5710, with the assertion change of b8c4611 that touches
simulation only).

lzc_lane-15
-----------

The lane's flow is that of lzc_lane-14, with the router's second call now part of the route stage
rather than a call made by hand on the stage's database. Every stage up to global routing gave the
figures of lzc_lane-14 to the hundredth of a picosecond (placement +7.28 / 0 / -6.18 ps, global routing
-10.81 / -31.69 / +10.26 ps for WNS, TNS and hold). Detailed routing left no marker after its first call,
and the finished lane meets setup by 27.4 ps and hold by 2.6 ps on extracted wires (27.5 and 2.6 ps in
lzc_lane-14). Synthesis to GDS and the three timing views took 25 minutes on 4 threads.

A whole sign-off run on lzc_lane-15 (lzc_lane-signoff-02 in the run table), with the RTL, constraints and
benches of commit 5738167, which later commits leave as they are, gave
SIGNOFF PASS in 59 minutes with 4 cores: 27 checks passed, setup +35.8 ps, hold +7.0 ps, power 37.7 mW,
mutants 26 of 30 and 18 of 20 caught.

lzc_top-11, lzc_top-12 and lzc_top-13
-------------------------------------

All three use the routed lane of lzc_lane-15. lzc_top-11 was built from synthesis with three changes to
the flow of lzc_top-10; lzc_top-12 and lzc_top-13 redo the repair stage, and lzc_top-12 the tree stage
as well, on the same placement. The first six stages give the same result in all three.

1. Clock gates behind input ports are SLVT. The gate copies of the memory output register, whose enable
   comes from mem_wr_ready, missed setup by 24.5 ps at sign-off in lzc_top-10 as RVT cells. At the slow
   corner the Liberty tables give an RVT gate 55 to 68 ps of enable setup over their first slews, an SLVT
   one 34 to 49 ps. The tree stage now finds every gate whose enable an input port reaches through logic
   (32 of the 376 gates after copying) and gives it the SLVT master of its size before the tree is built.
   In lzc_top-13 no gate enable is among the endpoints under +12.3 ps.
2. Ports that meet logic get a buffer. Sign-off's electrical check failed lzc_top-10 on 21 AHB-Lite inputs
   that reach decoding gates directly. The tree stage puts a BUFx4 inside the core beside each port whose
   net reaches a cell that is neither a register, a buffer, an inverter nor a lane pin: 34 ports, the 21
   AHB-Lite pins among them.
3. Scan enable slews. The repairs of the tree, global routing and repair stages now also buffer the nets
   of ports under case analysis (the tool option that the lane's stages use, now read from the tools'
   options file), so the scan enable nets are no longer left whole.

lzc_top-11 ended at -21.3 ps of setup on extracted wires, and 285 scan enable pins of copied clock gates
and registers read 447 to 727 ps of slew against 320 ps once scan_en left case analysis. Two faults
showed in the reports:

* The nets that the placement-estimate repair had left whole ran along the spine to up to 16 gate copies
  from one BUFx3. Placement estimates read them under the margin; extracted wires did not.
* The worst paths ran from mem_rd_data into the dispatcher's east registers through six hold buffers, 190 ps
  at the slow corner, while hold at the fast corner kept 43 ps spare. The repair stage had delayed the
  clocks of the gates of those registers, one of 113 gates delayed because their registers stood over
  15 ps ahead of the mean, and a later clock at a register behind an input port calls for more hold delay.

The repair stage was rebuilt on those two readings:

* The nets over 90% of their slew limit on extracted wires are repaired on those wires, with every other
  net held by set_dont_touch, so that the repair does not buffer the nets into or over the lanes for sharp
  edges, which no limit asks for. 19 nets needed it, with 24 buffers.
* Hold buffers that setup cannot afford are taken out: for each register input with less than 10 ps of
  setup slack, the trailing hold* buffers go one at a time while 10 ps of hold slack stays at both corners,
  counting each buffer's early delay at that corner.
* Registers and gates that still miss setup take the SLVT master of their size.
* The constraints are read again after the clock edits, since the port budgets take the clock's mean
  arrival when read.
* The repair runs a second round on the extracted routes of the first.

lzc_top-12 kept the delay of the 113 gates and missed by 18.5 ps on the same paths, as the second round's
hold repair moved cells in the crowded east rows (RSZ-9492: setup went from +0.4 to -8.7 ps there).
lzc_top-13 delays a gate only for its own enable (1 gate) and meets setup and hold.

=========================  ==============  ==============  ==============  ==============
WNS / TNS / hold (ps)      placement       tree            global          finished
=========================  ==============  ==============  ==============  ==============
lzc_top-11                 +44.0 / 0       -9.3 / -40.9    -9.9 / -38.8    -21.3 / -110.0
                           / -6.3          / +1.1          / +4.6          / +9.2
lzc_top-12                 as lzc_top-11   as lzc_top-11   as lzc_top-11   -18.5 / -478.7
                                                                           / +10.2
lzc_top-13                 as lzc_top-11   as lzc_top-11   as lzc_top-11   +12.3 / 0
                                                                           / +5.2
=========================  ==============  ==============  ==============  ==============

In lzc_top-13 the repair stage's first round found -17.8 ps and -1,567 ps TNS on the extracted routes of
the global routing stage's repairs, delayed 1 gate and 38 port registers, took out 16 hold buffers and
estimated -2.0 ps; its second round found -56.5 ps on the first round's routes, took out 242 hold buffers
and estimated +0.1 ps, and the finished top reads +12.3 ps. Routing left no marker in any round, and
global routing had no overflow (85 gcell edges over the adjusted capacity, all with free tracks).

The finished lzc_top-13 has 45,236 cells besides taps and fill, 13,426 of them SLVT (29.7%), and 10,158
hold buffers. The flow's own reports on its extracted wires show no slew or capacitance over its limit,
with the scan controls held at 0 and with them released. Its clocks, from flow/top_clocks.tcl::

    clock core_clk slow: 7178 registers, insertion mean 535.6 ps, 508.7 to 557.4, skew 48.8 ps
    clock core_clk slow: 1672 port registers, -24.1 to +21.9 ps from the mean, worst 24.1 ps
    clock core_clk fast: 7178 registers, insertion mean 319.1 ps, 306.1 to 335.7, skew 29.7 ps
    clock core_clk fast: 1672 port registers, -10.8 to +16.6 ps from the mean, worst 16.6 ps
    clock hclk slow: 147 port registers, -0.9 to +1.5 ps from the mean, worst 1.5 ps

The worst hold, +5.2 ps at the fast corner, is on a dispatcher east register behind mem_rd_data[74],
under the 10 ps that the repairs aim at: the second round's trimming left 10 ps by its estimate, and the
routes took 4.8 ps of it.

From the tree stage to GDS the top took about 13 minutes; the repair stage about 4.

Own checks on lzc_top-13: SLVT share 29.68% (checks/slvt_share.py), channels 10.80 um between all lanes
and lane utilization 46.60% (checks/lane_utilization.py, now reading the routed lane's abstract by
default), and the scan shift through all 34 chains of the routed netlist with the routed lane netlists
(checks/scan_shift.py). Its whole sign-off run and flat timing are recorded in lzc_top-signoff-02.rst.
