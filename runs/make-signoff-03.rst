make-signoff-03: both revisions signed off from a fresh clone of commit a059494
================================================================================

The machine was new and had no build folder. A fresh clone of commit a059494, with an empty build folder
and the reference copy of the locked limits beside it, ran ``make signoff`` as one command from 18:49:46 to
21:38:41 on 2026-12-22 (2 h 49 min). Nothing else ran on the machine meanwhile. The command built the lane,
the top and both ECOs from synthesis, ran the own checks of each revision, and ran the four whole sign-off
runs one at a time with ``--record``, the lanes at 8 jobs and the tops at 12. Every level gave SIGNOFF PASS
and every own check passed, so this run signs the design off at both levels of both revisions.

Timeline
--------

==============================================  ====================  ======================================
step                                            time (UTC)            result
==============================================  ====================  ======================================
lane, synthesis to GDS and views                18:49:46 to 18:51:20  flow +26.13 ps setup, +6.69 ps hold
top, synthesis to GDS                           18:51:29 to 19:00:27  flow +13.79 ps, +8.15 ps
ECO lane on the routed lane                     to 18:52:25           740 added, 0 moved, flow +6.94 ps,
                                                                      +6.58 ps
lane whole run                                  18:51:21 to 19:03:02  11.7 min, SIGNOFF PASS lzc_lane
own checks of the base revision                 18:51 to 19:12:51     all pass; flat timing 741 s
top whole run                                   19:12:51 to 20:24:34  71.7 min, SIGNOFF PASS lzc_top
ECO lane whole run                              20:24:35 to 20:36:57  12.4 min, SIGNOFF PASS lzc_lane_eco
ECO top on the routed top                       20:24:37 to 20:27:05  259 added, 0 moved, flow +12.66 ps,
                                                                      +8.15 ps
own checks of the ECO revision                  20:27 to 20:41:01     all pass; flat timing 764 s
ECO top whole run                               20:41:01 to 21:38:41  57.7 min, SIGNOFF PASS lzc_top_eco
==============================================  ====================  ======================================

Each flow figure equals that of the layouts built before it from the same inputs (lzc_lane-19,
lzc_top-29, eco1_layout-09 and eco2_layout-10), and every figure that ``--record`` wrote for the base
lane, the base top and the ECO lane equals the one already in runs/signoff.csv. The record gained the ECO
top's rows. The tops' mutant proofs fill the machine's 47 GB (at 19:27, 46 GB were in use, 40.5 GB of them
in one Yosys process), so nothing ran beside the whole runs.

Verdicts
--------

::

    SIGNOFF PASS lzc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lzc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lzc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lzc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ======================  ======================  ======================  ======================
figure                         lzc_lane                lzc_top                 lzc_lane_eco            lzc_top_eco
=============================  ======================  ======================  ======================  ======================
setup at SS, TT, FF (ps)       +36.7, +168.6, +214.1   +12.9, +94.2, +134.1    +17.5, +168.7, +213.4   +12.9, +94.8, +134.2
hold at SS, TT, FF (ps)        +15.6, +9.9, +6.3       +19.4, +10.2, +8.2      +17.3, +9.8, +7.0       +21.3, +11.1, +8.2
static IR drop, VDD            0.20% (1.39 mV)         1.24% (8.68 mV)         0.20% (1.39 mV)         1.26% (8.81 mV)
clock slew at TT (ps)          23.3                    27.6                    27.1                    41.4
port registers from the mean   9.4 ps                  23.7 ps                 9.4 ps                  23.8 ps
power at TT, bench workload    37.59 mW                340.7 mW                37.72 mW                341.97 mW
coverage, lines and branches   99.50%, 98.17%          98.69%, 96.91%          99.80%, 98.42%          99.16%, 97.54%
mutants, all and control       27 of 30, 19 of 20      27 of 30, 18 of 20      27 of 30, 19 of 20      28 of 30, 19 of 20
cells, synthesized and placed  34,539 and 40,846       16,332 and 49,793       34,811 and 41,304       16,432 and 49,964
bench                          8 of 8                  15 of 15                8 of 8                  16 of 16
frozen                         not applicable          not applicable          6 of 6, 0 changes       6 of 6, 0 changes
=============================  ======================  ======================  ======================  ======================

Both tops move 35,203 MB/s each way on the bench workload with a read latency of 26 cycles. The ECO top's
worst setup path runs from u_dispatcher.raw_valid[3] to lane 3's raw_in_valid (+12.9 ps at SS), the path
that eco2_layout-09 missed before its new loads went behind a buffer. Its worst hold is the scan input of
an east-edge dispatcher register at FF (+8.2 ps). The ECO top's clock slew rose from 27.6 to 41.4 ps,
against a limit of 60, with the registers that ECO 2 added on existing leaves.

Own checks (all pass)
---------------------

==============================  ================================  ================================
check                           base revision                     ECO revision
==============================  ================================  ================================
scan shift of the lane          4 chains, 8,048 flops, 0 misses   4 chains, 8,100 flops, 0 misses
scan shift of the top           34 chains, 71,727 flops,          34 chains, 72,167 flops,
                                0 misses                          0 misses
flat timing, top and 8 lanes    setup +12.92 ps (func SS), hold   setup +7.09 ps (func SS), hold
                                +8.16 ps (func FF)                +8.16 ps (func FF)
four-state run of the top       0 misses                          not run
utilization and channels        lane 46.74%, 10.80 um all six     not run (outline frozen)
SLVT share                      lane 2.08%, top 5.79%             lane 2.08%, top 5.79%
ECO limits                      not applicable                    ECO 1: 740 added, 0 moved or
                                                                  resized, 282 removed, 1.81% of
                                                                  40,846; ECO 2: 259, 0, 88,
                                                                  0.52% of 49,793
==============================  ================================  ================================

Flat timing of the ECO revision finds its worst setup path inside the ECO lane, from
u_compressor.copy_set[27] to decide_end_set[2] in each of the eight lanes (+7.09 ps at SS), where the ECO
lane's own run reads +17.5 ps at worst. That is the ECO 1 logic timed with the top's clock tree in front of
the lane's, and it keeps a positive margin. The lane views were written one corner a session.

Hand-off
--------

After the runs, ``make top-final-views eco2-final-views`` wrote the tops' views (one session a corner)
and ``make handoff`` collected 36 views and the manifest, which names commit a059494 with a dirty tree
(runs/signoff.csv, rewritten by ``--record``) and SIGNOFF PASS for each of the four levels. ``make
doc-pins`` on the routed lane and top wrote doc/pins.rst unchanged.

Mutant survivors
----------------

Every rate passes its bar, but these mutants survived the benches. None has been examined or given a
better test yet, as runs/mutants-01.rst did for the survivors of earlier runs (whose numbers differ).

==================  ========  ===========================================================================
level               mutant    change
==================  ========  ===========================================================================
lane and ECO lane   1         lzc_source_resolver line 80, turn_0[191] stuck at 0
                    18        lzc_lane_decompress_ctrl line 111, the queue's rst_n stuck at 0 (size_bad)
                    25        lzc_byte_crossbar line 20, line[483] stuck at 0
                    105 (c)   lzc_token_queue line 161, ~fetched_first stuck at 0 (line_done)
top and ECO top     4         lzc_dispatcher line 93, write_starting stuck at 1 (raw_ready_q)
                    6         lzc_token_queue line 59, fetched_raw stuck at 1 (lane 4)
                    95 (c)    lzc_token_queue line 324, !rst_n stuck at 0 (group state load, lane 1)
top alone           8         lzc_decompressor line 120, receive[0] stuck at 1 (lane 4)
                    99 (c)    lzc_decompressor line 114, pop & second_raw_out stuck at 1 (lane 0)
==================  ========  ===========================================================================

(c) marks a control mutant. The lane and the ECO lane drew the same four survivors, and the ECO top three
of the top's five.

Landing check
-------------

CI (``.ci/run`` in a fresh clone of commit 39d0c5c with an empty HOME) passed 19 of 19 steps from 21:50 to
22:07, alone on the machine.

What was not run
----------------

The sign-off command's mutant proofs tried no survivor for equivalence in either top run. In the base top's
run Yosys had not finished within its time-out, and in the ECO top's it was killed for memory (exit -9).
The check then judged the caught rate alone, as its notes say. No chip-level flow has read the
hand-off views, and the tops' Liberty views have not been compared with flat timing of their netlists.
