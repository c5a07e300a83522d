make-signoff-02: both revisions from a fresh clone of commit 7df0ca8
=====================================================================

The machine that followed make-signoff-01 again had no build folder. A fresh clone of commit 7df0ca8, with
an empty build folder and the reference copy of the locked limits beside it, ran ``make signoff-base``
from 14:14:34 on 2026-12-21, with ``make eco1-gds eco1-cells`` and ``make eco2-gds eco2-cells`` started by
hand beside it once the base lane and top were built. When the base revision's verdicts were in, the ECO
revision's whole runs followed in the same clone. Each whole run of the sign-off command ran with
``--record``; the lane runs took 8 jobs and the top runs 12.

Timeline
--------

==============================================  ====================  ======================================
step                                            time (UTC)            result
==============================================  ====================  ======================================
lane, synthesis to GDS and views                14:14:34 to 14:24:32  10 min
lane whole run                                  14:24:32 to 14:44:06  19.6 min, SIGNOFF PASS lzc_lane
top, synthesis to GDS                           14:24 to 14:37        beside the lane's run
ECO lane (make eco1-gds eco1-cells)             14:25:48 to 14:28:15  741 cells added, 247 removed
ECO top (make eco2-gds eco2-cells)              14:41:32 to 14:46:10  169 cells added, 78 removed
own checks of the base revision                 14:44 to 14:57        all pass; flat timing 1,229 s
top whole run                                   14:57:47 to 16:54:10  1 h 56 min, SIGNOFF PASS lzc_top
make signoff-base, in all                       14:14:34 to 16:54:10  2 h 39 min 36 s
ECO lane whole run                              16:55:59 to 17:17:29  21.5 min, SIGNOFF PASS lzc_lane_eco
own checks of the ECO revision                  16:55:59 to 17:20:51  all pass; flat timing 1,362 s
ECO top whole run                               17:20:51 to 17:53:44  killed for memory, no verdict
ECO top whole run, again                        18:04:49 to 18:31:25  killed for memory, no verdict
==============================================  ====================  ======================================

Two faults of the Makefile showed after the base revision. ``make signoff``, started in the same clone
at 16:54:19 to go on with the ECO revision, first ran the base revision's own checks again, because they
were phony prerequisites of the top's verdict; it was stopped at once. Its ECO phase then stopped on its
first step, since the ECO lane's verdict asked for ``/final.gds``: the rule named the ECO lane's folder
before flow/eco1.mk, which defines it, was included. Commit 9af95ba includes that file first and gives
the own checks stamps, so that a resumed run does not repeat them. The clone took that commit, which
changes the Makefile alone and no stage's inputs, and the ECO phase ran as
``make -j 3 -o build/signoff-runs/lzc_top.verdict build/signoff-runs/lzc_top_eco.verdict``: the base
top's verdict is taken as it stands, and the rest is what ``make signoff`` runs after it. Nothing was
built again.

Base revision: SIGNOFF PASS on both levels
-------------------------------------------

::

    SIGNOFF PASS lzc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lzc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =================================  ======================================
figure                         lzc_lane                           lzc_top
=============================  =================================  ======================================
setup at SS, TT, FF            +35.8, +174.2, +223.7 ps           +2.5, +80.2, +119.2 ps
hold at SS, TT, FF             +15.6, +9.6, +7.0 ps               +24.0, +14.1, +8.4 ps
static IR drop                 0.35% (2.45 mV)                    1.38% (9.67 mV)
clocks                         slew 24.1 ps, port registers       slew 28.2 ps, port registers
                               9.9 ps                             25.8 ps
DRC, router markers            0, 0                               0, 0
power at TT, bench workload    37.69 mW                           344.83 mW
coverage, lines and branches   99.31%, 97.92%                     98.76%, 97.04%
mutants, all and control       26 of 30, 18 of 20                 29 of 30, 19 of 20
cells                          34,185 synthesized, 40,357 placed  16,367 synthesized, 50,125 placed
bench                          8 of 8                             15 of 15; 35,203 MB/s each way, read
                                                                  latency 26 cycles
last checks to report          mutants at 1,148 s, ir at          routing at 6,970 s, clocks and the
                               1,082 s after the start            constraint checks at 6,816 s
=============================  =================================  ======================================

Every figure equals that of the base revision's earlier runs (lzc_lane-signoff-02 and
lzc_top-signoff-06), and the figures that ``--record`` wrote equal those already in runs/signoff.csv.

Own checks of the base revision (all pass)
------------------------------------------

==============================  ===================================================================
check                           result
==============================  ===================================================================
scan shift of the lane          4 chains, 8,001 flops, 0 misses
four-state run of the top       0 misses
scan shift of the top           34 chains, 71,336 flops, core_clk and hclk, 0 misses
flat timing, top and 8 lanes    setup +2.52 ps (func SS), hold +8.42 ps (func FF), 4 sessions,
                                1,229 s
utilization and channels        lane 46.60%, channels 10.80 um in both rows
SLVT share                      lane 2.27% (915 of 40,357), top 2.59% (1,296 of 50,125)
==============================  ===================================================================

ECO revision
------------

The ECO builds of this run add and remove as many cells as eco1_layout-05 and eco2_layout-08: ECO 1
adds 741 cells to the lane and removes 247 (flow +26.89 ps setup, +2.36 ps hold), ECO 2 adds 169 to the
top and removes 78 (flow +2.44 ps, +8.42 ps), and neither moves or resizes a cell.

::

    SIGNOFF PASS lzc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  =================================
figure                         lzc_lane_eco
=============================  =================================
setup at SS, TT, FF            +35.0, +173.1, +222.9 ps
hold at SS, TT, FF             +15.6, +8.6, +6.1 ps
static IR drop                 0.35% (2.45 mV)
clocks                         slew 25.9 ps, port registers
                               9.9 ps
frozen                         6 of 6, 52 clock-tree changes
                               allowed by frozen.except
power at TT, bench workload    37.85 mW
coverage, lines and branches   99.61%, 98.17%
mutants, all and control       26 of 30, 18 of 20, the same four
                               survivors as the base lane
cells                          34,751 synthesized, 40,851 placed
=============================  =================================

The ECO top has no verdict: both of its whole runs were killed for memory before they ended (below).

The ECO lane's whole run took 16:55:59 to 17:17:29 (21.5 min). Its own checks ran beside it and all
passed:

==============================  ===================================================================
check                           result
==============================  ===================================================================
scan shift of the ECO lane      4 chains, 8,053 flops, 0 misses
scan shift of the ECO top       34 chains, 71,768 flops, core_clk and hclk, 0 misses
flat timing, ECO top and lanes  setup +2.51 ps (func SS), hold +8.42 ps (func FF), 4 sessions,
                                1,362 s
SLVT share                      ECO lane 2.97%, ECO top 2.60% (1,306 of 50,216)
ECO limits                      ECO 1: 741 added, 0 moved or resized, 1.84% of 40,357; ECO 2: 169
                                added, 0 moved or resized, 0.34% of 50,125; both within 2%
==============================  ===================================================================

The ECO top's first whole run started at 17:20:51. At 17:53:41 the kernel killed its main process for
memory: a landing check (``make ci`` in another clone) had been started beside it at 17:47, and the
mutant proofs of its own top check grew to as much as 47 GB. The landing check was stopped, and the ECO
top's whole run started again at 18:04:49. Once its mutants check had passed (18:23), the landing check was
started again beside it at 18:27, this time with each process limited to 16 GB of address space; at 18:31:23 the kernel
killed the run's main process (17 GB) again. The landing check passed, 17 of 17, but the ECO top was left
without a verdict. The fault is in how the machine was used, not in the design: a landing check must
not run beside a top's whole run on this machine, whose 48 GB both can fill.

Before it was killed, the second run had passed lock, size, structure (7 of 7), design (14 of 14), equiv
(6 of 6), bench (16 of 16), rtl, coverage (3 of 3), gatesim (24 of 24), frozen (6 of 6, 32 clock-tree
changes allowed by frozen.except), placement (4 of 4), grid (7 of 7) and mutants (2 of 2). The first had
passed bench (16 of 16), rtl, coverage, gatesim (24 of 24), frozen and mutants among others; its log was
overwritten by the second run's. A partial run of the remaining checks followed (next section).

``signoff run signoff/lzc_top_eco.toml --only drc,lvs,routing,ir,power,macros,crossings,size,corners,
clocks,constrained,exceptions,sdc -j 12`` ran from 18:44:46 with its own output folder, alone on the
machine, and was stopped at 19:56 to land this work. By then it had reported::

    PASS  size         2 of 2 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 1371 s
    PASS  crossings    7 of 7 items passed, 1936 s
    PASS  power        4 of 4 items passed, 3000 s
    PASS  corners      11 of 11 items passed, 3240 s
    PASS  drc          3 of 3 items passed, 3270 s

Routing, IR drop, macros, clocks and the constraint checks (constrained, exceptions, sdc) had not
reported, and slack, parasitics and electrical ran on the ECO top only in earlier partial runs
(eco2_layout-08, and parasitics on its rebuild after the fix of eco1_layout-05; builds with the same
cell counts). The ECO top is therefore not signed off.

The sign-off command's mutants check tries each survivor for equivalence with a proof of its own. On this
machine those proofs were killed for memory in each of the three top runs of make-signoff-02 (the
kernel's log shows the proof's process killed at 29 to 31 GB), and in both landing checks' top checks (at
18 and 47 GB). The check then notes that the survivors were not tried, and judges the rate of caught
mutants against its bar.

Hand-off
--------

``make handoff`` in the clone, after ``make top-final-views eco2-final-views`` had written the tops'
views (SS, TT and FF, one session each), collected 36 views in 12 s and wrote the manifest: views of
commit 9af95ba with a dirty tree (runs/signoff.csv, which the whole runs' ``--record`` rewrote with the
same figures and new rows for the ECO lane), SIGNOFF PASS for the base lane, the base top and the ECO lane,
and "no verdict in the log, the run did not end" for the ECO top. ``make doc-pins`` on the clone's routed
lane and top wrote doc/pins.rst unchanged.
