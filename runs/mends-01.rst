Mends-01: layout and sign-off of the RTL mends
==============================================

Five defects were shown in simulation of the frozen RTL: the first read after a core reset took 27 or 28
cycles, some well-formed 41-token lines took 27, the ECO revision lost host_rd cycles when demand and
prefetch lines were mixed, and a reset of one domain alone could copy a changing counter snapshot or set
error_seen. The RTL changes and the failing figures that called for them are listed in
runs/rtl_after_freeze.rst. Each change came with a bench check that failed before it and passes after it.
These runs lay the mended RTL out again from synthesis, on this machine on 2026-12-22, in two steps: first
the token ring, dispatcher and snapshot mends (main checkout), then the raw_out change on top of them (a
second checkout of the same repository, whose build folder held no lock copy beside it, so the lock check
of its lane run reports not applicable).

Timeline
--------

==========================  ====================  =========================================================
run                         time (UTC)            result
==========================  ====================  =========================================================
lzc_lane-16                 03:14 to 03:24        flow +19.70 ps setup, +2.08 ps hold
lzc_top-26                  03:40 to 03:52        flow +12.87 ps, +8.31 ps
lzc_lane-signoff-03         03:51 to 04:10        SIGNOFF FAIL, drc alone (27 passed)
lzc_lane-17                 04:19 to 04:26        routed again from global routing, M2 lowest
lzc_lane-signoff-04         04:26 to 04:49        SIGNOFF PASS lzc_lane (28 passed)
lzc_top-27                  04:27 to 04:45        flow +10.41 ps, +9.31 ps; whole run not started
lzc_lane-18                 04:44 to 04:51        raw_out change; flow +18.42 ps, +9.45 ps
lzc_lane-signoff-05         04:58 to 05:13        SIGNOFF FAIL, goals alone (26 passed)
lzc_lane-19                 05:16 to 05:19        frozen outline; flow +26.13 ps, +6.69 ps
lzc_lane-signoff-06         05:19 to 05:37        SIGNOFF PASS lzc_lane (27 passed)
lzc_top-29                  05:19 to 05:32        flow +13.79 ps, +8.15 ps; own checks pass
eco1_layout-09              about 05:40           740 cells added, none moved (1.81%)
eco2_layout-09              about 05:55           253 cells added, none moved (0.51%); setup -22.06 ps
lzc_top-signoff-07          06:06 to 07:14        SIGNOFF PASS lzc_top (28 passed)
==========================  ====================  =========================================================

Lane DRC: a router stub on M1
-----------------------------

The first lane on the mended RTL failed one rule in the sampled windows::

    FAIL  drc          3 of 4 items passed, 967 s
      fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
      perpendicular to the M1 length' at (127.81, 144.58) in lzc_lane; stock blocks have none

The marker sits on pin B of the OR2x2 u_decompressor._23397_. The router had put two VIA12 on net
u_decompressor._02150_ 36 nm apart on that pin and joined them with M1 stubs, which widened the metal
around the cell's own V0. The lane was the only level that let the router use M1 (the top starts at M2).
Commit 2d3fad7 makes M2 the lowest routing layer of the lane's detailed routing and of ECO 1's. The lane
routed again with 0 router markers and no M1 wire, setup went from +19.70 to +15.97 ps in the flow, and its
whole run passed.

Lane outline: sized, not frozen
-------------------------------

The raw_out change added about 300 cells, and the lane's floorplan, which sized the core from the netlist,
grew by one site column to 187.488 um. The specification's area limit of the lane is its frozen outline::

    FAIL  goals        1 of 2 items passed, 0 s
      fail die_area_um2/max: 27235 (at most 27172)

Commit c7c72ee builds the frozen outline (187.056 x 145.260 um) and only reports the derived size. The lane
then measured 46.74% utilization (own check; 45 to 47% allowed), and its whole run passed.

Sign-off of the mended lane (lzc_lane-signoff-06)
-------------------------------------------------

::

    SIGNOFF PASS lzc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================================  =====================  =====================
figure                                  make-signoff-02        lzc_lane-signoff-06
======================================  =====================  =====================
setup at SS                             +35.8 ps               +36.7 ps
hold at FF and SS                       +7.0 ps, +15.6 ps      +6.3 ps, +15.6 ps
static IR drop                          0.35%                  0.20% (1.39 mV)
clock slew, port register skew          24.1 ps, 9.9 ps        23.3 ps, 9.4 ps
power at TT, bench workload             37.69 mW               37.59 mW
coverage, lines and branches            99.31%, 97.92%         99.50%, 98.17%
mutants, all and control                26 of 30, 18 of 20     27 of 30, 19 of 20
cells synthesized, placed               34,185, 40,357         34,539, 40,846
======================================  =====================  =====================

Own checks on lzc_lane-19 and lzc_top-29 (all pass): scan shift of the lane (4 chains, 8,048 flops) and of
the top (34 chains, 71,727 flops), the four-state run of the top (0 misses), lane utilization 46.74% with
all six channels 10.80 um, SLVT share 2.08% (lane) and 5.79% (top), flat timing of the top with its eight
lanes +12.92 ps setup at SS and +8.16 ps hold at FF (946 s).

Sign-off of the mended top (lzc_top-signoff-07)
-----------------------------------------------

::

    SIGNOFF PASS lzc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run took 68 minutes at 12 jobs (06:06:44 to 07:14:35); its DRC check reported at 2,521 s and routing,
the last, at 4,064 s. Its mutants check passed on the rates and notes that the survivors' equivalence proof
was killed for memory (yosys exited with -9), as in earlier top runs; survivor 4 is write_starting stuck at
1 in the dispatcher.

======================================  =====================  =====================
figure                                  make-signoff-02        lzc_top-signoff-07
======================================  =====================  =====================
setup at SS, TT, FF                     +2.5, +80.2, +119.2    +12.9, +94.2, +134.1 ps
hold at SS, TT, FF                      +24.0, +14.1, +8.4     +19.4, +10.2, +8.2 ps
static IR drop                          1.38%                  1.24% (8.68 mV)
clock slew, port registers              28.2 ps, 25.8 ps       27.6 ps, 23.7 ps
power at TT, bench workload             344.83 mW              340.70 mW
coverage, lines and branches            98.76%, 97.04%         98.69%, 96.91%
mutants, all and control                29 of 30, 19 of 20     27 of 30, 18 of 20
cells synthesized, placed               16,367, 50,125         16,332, 49,793
bench                                   35,203 MB/s, 26        35,203 MB/s, 26
======================================  =====================  =====================

ECO layouts
-----------

On the new base lane the ECO 1 patch script stopped: the rewiring of the packer left 25 endpoints unlike the
ECO netlist. Timing repair of the routed lane had removed an inverter pair, so nine packer pins read a
changed input from its register's QN and were not moved. Commit afe0554 moves such pins through one new
inverter, leaves scan data on its chain, and gives any endpoint that rewiring cannot match its ECO cone.
One endpoint, u_packer.chunk_held[17], keeps the rewiring although it still reads byte 24, which has no
effect there; that rests on sampled patterns and on the slot widths, and the sign-off equivalence check of
the ECO lane then proved it (below). ECO 1 then added 740 cells and moved none (1.81% against 2%), at
+6.94 ps setup and +6.58 ps hold in the flow. ECO 2 added 253 cells and moved none (0.51%), and missed
setup in the flow at u_host_collector.offer_q[4] D (-22.06 ps), second_q[4] D (-18.62 ps) and
g_lane[3].u_lane/raw_in_valid (-7.23 ps), TNS -47.91 ps, and has had no sign-off run. A
report of the ECO top's final database at the slow corner shows the two worst paths on the core reset's
distribution: from core_rst_n_central through six buffers and an AND2 to the synchronous reset term of
offer_q[4] and second_q[4] (arrival 1,401.5 ps against 1,379.4 ps required, with the launching register's
clock 93 ps later than the offer register's). The third runs from u_dispatcher.raw_valid[3] to lane 3.

Benches on the mended RTL
-------------------------

The sign-off command's bench check ran on the RTL of the raw_out change before the layouts (``--only
bench``, 04:40 to 04:50): lane 8 of 8, top 15 of 15 (35,203 MB/s each way, read latency 26 cycles), ECO
lane 8 of 8 and ECO top 16 of 16, whose class_priority run delivers 960 lines in each of six windows of
1,920 cycles with random classes and in three windows with every eighth read a prefetch (seed of the
bench; 4 of 10 other seeds lose one or two cycles in one of the first windows). Without the refill guard of
d7c42f6 the lane bench's decompress run fails. CI (``.ci/run`` in a fresh clone with an empty HOME) passed
19 of 19 steps on the tree of commit 9ca4ad4 in 18 minutes, coverage and mutants of both levels among them,
and again 19 of 19 on commit 0a4bbcb in 17 minutes.

Sign-off of the ECO lane (lzc_lane_eco-signoff-01)
--------------------------------------------------

The whole run of eco1_layout-09 took 07:18:09 to 07:33:22 at 8 jobs::

    SIGNOFF PASS lzc_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its equivalence check proves the patched layout equal to the ECO RTL, u_packer.chunk_held[17] included, and
its frozen check passes. Setup +17.5 ps at SS, hold +7.0 ps at FF and +17.3 ps at SS, IR drop 0.20%, clock
slew 27.1 ps and port registers 9.4 ps, 37.72 mW, coverage 99.80% and 98.42%, mutants 27 of 30 and 19 of
20, 34,811 cells synthesized and 41,304 placed.

What was not run
----------------

The top's whole sign-off run of lzc_top-26 and lzc_top-27 was not run, because the raw_out change followed.
The ECO top had no sign-off run, and its layout misses setup in the flow.

ECO 2 setup closure (eco2_layout-10)
------------------------------------

The machine was new again, so lzc_lane-19, lzc_top-29 and eco1_layout-09 were rebuilt from a fresh clone of
19cec63 and gave the same flow figures. eco2_layout-09 came out the same (-22.06 ps). A report of the base
top's final database at the same endpoints showed that none of the three failing paths holds a new cell:

============================================  =========  ========  =========================================
endpoint                                      base top   ECO top   cause
============================================  =========  ========  =========================================
u_host_collector.offer_q[4] D                 +63.1 ps   -22.1 ps  two new loads on core_rst_n_central QN
                                                                   (1.3 to 6.6 fF, +38 ps), two on a reset
                                                                   buffer copy
u_host_collector.second_q[4] D                +69.2 ps   -18.6 ps  the same nets
g_lane[3].u_lane/raw_in_valid                 +64.2 ps   -7.2 ps   a new register's scan input on
                                                                   u_dispatcher.raw_valid[3] QN, 26.5 um away
============================================  =========  ========  =========================================

Commit 5641c2e moves the new loads of every net on a path of old cells alone within 10 ps of failing
behind a new buffer placed by the net's driver, before the new cells are sized. Clock pins and clock nets
are left out (a first try put a buffer on a clock leaf). eco2_layout-10: four buffers, 259 cells added and
none moved (0.52%), setup +12.66 ps and hold +8.15 ps in the flow, TNS 0. The ECO top has not had a
sign-off run on it yet.
