make-signoff-04: the lane mend and the ECO 2 reserve from a fresh clone of commit fab1ba0
=========================================================================================

A fresh clone of commit fab1ba0, with an empty build folder and the reference copy of the locked limits
beside it, ran ``make signoff`` as one command from 01:01:00 to 04:20:29 on 2026-12-23. The commit holds the
lane's raw_out mend and the ECO 2 reserve of runs/eco2_reserve.rst. The command built the lane, the top
and both ECOs from synthesis, ran the own checks of each revision, and ran the four whole sign-off runs one
at a time with ``--record``, the lanes at 8 jobs and the tops at 12. The lane, the top and the ECO lane
gave SIGNOFF PASS, and every own check of both revisions passed. The ECO top failed two checks whose cause
lies in the ECO bench's run list and the sign-off configuration (below).

Beside the first 8 minutes ran CI in another fresh clone of the same commit (below), beside the first 32
minutes Verilator runs of the ECO bench, at the lowest priority, and beside the top's whole run ``make
top-final-views`` in the same clone (3 minutes). The lane's whole run took 18.6 minutes against 11.7 in
make-signoff-03.

Timeline
--------

==============================================  ====================  ======================================
step                                            time (UTC)            result
==============================================  ====================  ======================================
lane, synthesis to GDS and views                01:01:00 to 01:02:57  flow +15.07 ps setup, +3.30 ps hold
top, synthesis to GDS                           01:03:06 to 01:17:14  flow +15.00 ps setup, +7.52 ps hold
ECO lane on the routed lane                     to 01:04:20           757 added, 0 moved, flow +0.68 ps,
                                                                      +3.25 ps
lane whole run                                  01:02:57 to 01:21:33  SIGNOFF PASS lzc_lane
own checks of the base revision                 to 01:35:51           all pass; flat timing 1,113 s
top whole run                                   01:35:51 to 02:48:22  72.5 min, SIGNOFF PASS lzc_top
ECO lane whole run                              02:48:24 to 03:05:14  16.8 min, SIGNOFF PASS lzc_lane_eco
ECO top on the routed top                       to 02:51:54           305 added, 0 moved, flow +5.66 ps,
                                                                      +7.52 ps
own checks of the ECO revision                  to 03:10:19           all pass; flat timing 1,007 s
ECO top whole run                               03:10:19 to 04:20:29   70.2 min, SIGNOFF FAIL (28 passed; failed design and frozen)
==============================================  ====================  ======================================

Verdicts
--------

::

    SIGNOFF PASS lzc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lzc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lzc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lzc_top_eco (not signed off): 28 passed; failed: design, frozen; not applicable: antenna, rebuilt, faults, record

=============================  ======================  ======================  ======================  ======================
figure                         lzc_lane                lzc_top                 lzc_lane_eco            lzc_top_eco
=============================  ======================  ======================  ======================  ======================
setup at SS, TT, FF (ps)       +22.1, +158.8, +213.2   +15.1, +91.9, +133.4    +11.3, +159.3, +213.1   +5.6, +91.6, +133.0
hold at SS, TT, FF (ps)        +22.1, +11.2, +7.1      +22.8, +13.7, +7.5      +21.2, +11.7, +7.1      +22.8, +13.7, +7.5
static IR drop, worst rail     0.24% (1.65 mV)         1.33% (9.32 mV)         0.24% (1.65 mV)         1.36% (9.51 mV)
clock slew at TT (ps)          30.7                    26.9                    30.7                    43.6
port registers from the mean   13.3 ps                 24.9 ps                 13.3 ps                 25.3 ps
power at TT, bench workload    37.61 mW                344.04 mW               37.75 mW                345.35 mW
coverage, lines and branches   99.50%, 98.17%          98.69%, 96.91%          99.80%, 98.42%          99.17%, 97.61%
mutants, all and control       27 of 30, 19 of 20      29 of 30, 19 of 20      27 of 30, 19 of 20      29 of 30, 19 of 20
cells, synthesized and placed  34,455 and 41,016       16,332 and 48,128       34,956 and 41,512       16,484 and 48,342
frozen                         not applicable          not applicable          6 of 6, 0 changes       5 of 6, 13 new registers
=============================  ======================  ======================  ======================  ======================

Both tops move 35,203 MB/s each way on the bench workload with a read latency of 26 cycles. The ECO top's
bench check ran the new runs ``prefetch_lane`` (seeds 1, 2, 3) and ``prefetch_random`` (seeds 3, 5, 6)
besides the others, each 40 windows of 1,920 cycles with 960 lines in every one.

Own checks (all pass)
---------------------

==============================  ================================  ================================
check                           base revision                     ECO revision
==============================  ================================  ================================
scan shift of the lane          4 chains, 8,048 flops, 0 misses   4 chains, 8,100 flops, 0 misses
scan shift of the top           34 chains, 71,727 flops,          34 chains, 72,180 flops,
                                0 misses                          0 misses
flat timing, top and 8 lanes    setup +15.06 ps (func SS), hold   setup +0.72 ps (func SS), hold
                                +7.50 ps (func FF)                +7.50 ps (func FF)
four-state run of the top       0 misses                          not run
utilization and channels        lane 46.85%, 10.80 um all six     not run (outline frozen)
SLVT share                      lane 1.15%, top 5.08%             lane 1.22%, top 5.30%
ECO limits                      not applicable                    ECO 1: 757 added, 0 moved or
                                                                  resized, 261 removed, 1.85% of
                                                                  41,016; ECO 2: 305, 0, 91,
                                                                  0.63% of 48,128
==============================  ================================  ================================

Flat timing of the ECO revision finds its worst setup path inside the ECO lane, from
u_compressor.copy_set[27] to later_set[23] in lanes 0, 2 and 5 (+0.72 ps at SS), where the ECO lane's own
run reads +11.3 ps at worst. That is the ECO 1 logic timed with the top's clock tree in front of the lane's.
It keeps a positive margin, thinner than the +7.09 ps of make-signoff-03.

The ECO top's two failures
--------------------------

::

    FAIL  design       13 of 14 items passed, 163 s
            fail bench/runs: 18 runs (at most 12)
    FAIL  frozen       5 of 6 items passed, 318 s
            fail clock_tree: 13 changes: u_host_collector.u_arbiter.armed$_DFFE_PP_ (added),
            u_host_collector.u_arbiter.granted_count[0]$_DFFE_PP_ (added), ...

The sign-off command allows twelve bench runs, and the six new runs of the ECO bench (prefetch_lane and
prefetch_random, three seeds each) made eighteen. The frozen check found the 13 registers of the arbiter's
reserve (armed, idle_count, granted_count, hold_count) added to existing clock leaves, which
signoff/lzc_top_eco.toml did not list among its exceptions. Commit 0b05ff8 moves the three long runs into
``class_priority`` (seeds 1, 3 and 5 drawn inside the run; 29 s in simulation, and all three fail with
commit 3519973's lane and arbiter) and lists the four register groups. Judged with ``--only frozen,design``
on this run's ECO top, with the design description that 0b05ff8's Makefile writes, both checks pass (design
14 of 14, frozen 6 of 6; SIGNOFF PARTIAL, not a sign-off). No whole run of the ECO top has been made on
0b05ff8; the layout is the same, because the ECO top's RTL did not change.

Mutant survivors
----------------

Every rate passes its bar, but these mutants survived the benches. None has been examined or given a
better test yet.

==================  ========  ===========================================================================
level               mutant    change
==================  ========  ===========================================================================
lane and ECO lane   1         lzc_source_resolver line 80, turn_0[191] stuck at 0
                    18        lzc_lane_decompress_ctrl line 111, the queue's rst_n stuck at 0 (size_bad)
                    25        lzc_byte_crossbar line 20, line[483] stuck at 0
                    105 (c)   lzc_token_queue line 161, ~fetched_first stuck at 0 (line_done)
top                 4         lzc_dispatcher line 93, write_starting stuck at 1 (raw_ready_q)
                    95 (c)    lzc_token_queue line 324, !rst_n stuck at 0 (group state load, lane 1)
ECO top             4, 95     the same two as the top's (95 a control mutant)
==================  ========  ===========================================================================

(c) marks a control mutant.

Landing check
-------------

CI (``.ci/run`` in a fresh clone of commit fab1ba0 with an empty HOME) passed 19 of 19 steps from 01:01:12
to 01:09:20, beside the start of this run. CI does not run the ECO benches.

What was not run
----------------

The sign-off command's mutant proof tried no survivor for equivalence in the top's run: Yosys was killed
for memory (exit -9). In the ECO top's run it was killed for memory too. The check then judged the caught rate alone, as its notes say. The hand-off
views were not collected (``make handoff``), the ECO top's views (``make eco2-final-views``) were not
written, and doc/pins.rst and the layout picture were not drawn again from these layouts. No chip-level
flow has read any view.
