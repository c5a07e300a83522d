make-signoff-01: make signoff-base from a fresh clone of commit 8b8818e (cut off)
=================================================================================

``make signoff-base`` ran in a fresh clone of commit 8b8818e, with an empty build folder, from 10:17:20
on 2026-12-21. The run was cut off at about 14:10 when its machine was shut down, during the top's
whole run, so it gave the lane's verdict but not the top's. The machine's build and log folders were lost
with it; the figures below were read from the run's logs and reports while it went on.

Timeline
--------

=====================================  ====================  ==========================================
step                                   time                  result
=====================================  ====================  ==========================================
lane, synthesis to GDS and views       10:17:20 to 10:32:45  15.4 min
top, synthesis to GDS                  10:32:48 to 10:52:07  19.3 min, beside the lane's run
lane whole run (-j 4, --record)        10:32:48 to 11:27:06  54 min, SIGNOFF PASS lzc_lane
own checks of the lane and the top     10:52 to 11:58        flat timing in one session at a time,
                                                             3,982 s, the longest of them
top whole run (-j 12, --record)        from 11:58:36         cut off at about 14:10, no verdict
=====================================  ====================  ==========================================

The lane's lock check read N/A in this run, because the reference copy of the locked limits was not yet
beside the clone when the run started; ``signoff run signoff/lzc_lane.toml --only lock`` afterwards
passed 2 of 2. The top's run compared the lock.

Lane (SIGNOFF PASS, 27 checks passed; N/A: lock, frozen, antenna, rebuilt, levels, faults, record)
-------------------------------------------------------------------------------------------------

The rebuilt lane gave the same figures as lzc_lane-signoff-02: setup +35.8 ps at SS, hold +15.6 ps at
SS and +7.0 ps at FF, power 37.69 mW at TT, static IR drop 0.31% and 0.35%, clock slew 24.1 ps, port
registers within 9.9 ps, line and branch coverage 99.31% and 97.92%, mutants 26 of 30 and 18 of 20,
40,357 cells.

Own checks (all passed)
-----------------------

==============================  ===================================================================
check                           result
==============================  ===================================================================
scan shift of the lane          4 chains, 8,001 flops
four-state run of the top       0 misses
scan shift of the top           34 chains, 71,336 flops
utilization and channels        lane 46.60%, channels 10.80 um
SLVT share                      lane 2.27%, top 2.59% (1,296 of 50,125)
flat timing, top and 8 lanes    setup +2.52 ps (func SS), hold +8.42 ps (func FF), 3,982 s
==============================  ===================================================================

The top was built again identically to lzc_top-25: +2.45 ps setup and +8.42 ps hold in the flow, 50,125
cells, 1,296 of them SLVT.

Top (no verdict)
----------------

By 14:00 the top's whole run had reported PASS for lock, size, structure, design, equiv, bench (15 of
15), rtl, coverage, gatesim (22 of 22), crossings, placement, mutants (2,027 s), lvs, electrical,
parasitics, slack (36 of 36, 4,912 s), corners, power (4 of 4), drc (6,166 s), clocks (16 of 16),
constrained, exceptions and sdc (21 of 21). The checks still running then, IR drop among them, had not
reported when the machine was shut down. The run gave no verdict, so it signs nothing off.

What changed because of it
--------------------------

Flat timing in one session at a time took 68 minutes before the top's run could start, and the lane's run
at four jobs took 54 minutes, with cores idle. Commit 034456b runs flat timing in two sessions at once and
the lane's runs at eight jobs.
