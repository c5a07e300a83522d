lzc_top-signoff-02: the second whole sign-off run of the top
============================================================

The run judged the routed top of lzc_top-13 (runs/lzc_top-11.rst) with the routed lane of lzc_lane-15
as its block, on commit e21d4dc, with 4 cores and --record. The lane had passed its own whole run on the
same GDS and RTL first (lzc_lane-signoff-02). It was stopped after 2 hours 30 minutes, still in the DRC
deck with about 200 of the 640 windows it had cut done, so that the build could take the threshold stage
(lzc_top-15) within the working session. It wrote no report.json and no figures to runs/signoff.csv.

Two earlier starts on lzc_top-13 were stopped:

* The first, on commit 810915c, failed structure and equivalence: the tree stage's port buffers had left
  each buffered output port's name on the inner net, so the written netlist had 12 outputs with two
  drivers and a loop. The finishing stage now gives the names back (commit 3a8f411), and a run of those
  two checks alone then passed 7 of 7 and 6 of 6.
* The second, on commit 3a8f411, reached LVS after 64 minutes, which passed its 7 items but failed on
  the pending row lzc_top:lvs, under which nothing failed any more. The rows for LVS, slack and
  electrical were taken off the pending list (commit e21d4dc), and the run was started again.

Results
-------

===========  =========================================================================================
check        result
===========  =========================================================================================
lock         PASS 2 of 2
size         PASS (cells inside the lanes not counted)
structure    PASS 7 of 7 (2 constant outputs and 34 unread inputs, all listed)
design       PASS 14 of 14
equiv, rtl   PASS 6 of 6 each
bench        PASS 14 of 14
coverage     PASS 3 of 3
gatesim      PASS 20 of 20
mutants      PASS 2 of 2: 27 of 30 caught, and 19 of 20 in control logic; the proofs of equivalence of
             the survivors did not run, since their Yosys process was killed (exit -9) for memory
crossings    PASS 7 of 7
placement    PASS 4 of 4
grid         PASS 7 of 7
power        PASS 4 of 4 (each lane counted with the 37.69 mW of its own run)
lvs          PASS 7 of 7 (the GDS's metal and vias traced to the cells' and lanes' pins; asap7 has no
             LVS deck)
parasitics   PASS 3 of 3
corners      PASS 11 of 11
electrical   PASS 13 of 13: no slew, capacitance or port without a buffer over its limit in either mode
slack        FAIL 35 of 36: setup at SS in the functional mode -0.9 ps, mem_rd_tag[11] into
             u_dispatcher.u_east.g_entry[0].u_entry.q[267], and -0.2 ps, mem_rd_data[116] into
             g_entry[0].q[116]; 2 of 19,545 endpoints, -1.1 ps in all. Hold is met: +10.3 ps at FF
             (mem_rd_data[74] into g_entry[1].q[74]), +22.8 ps at TT and +39.0 ps at SS
antenna      N/A, the kit has no antenna rules
===========  =========================================================================================

Not reported when the run was stopped: drc, routing, macros, ir, clocks, sdc, constrained, exceptions,
levels, goals and record.

The setup miss
--------------

The flow read +12.3 ps on the same path in its extracted timing. Sign-off takes the input ports' budgets
from the register nearest the mean clock arrival of its own timing, one corner at a time; here that was
u_host_collector.u_repeat_line.q[5] at 580 ps, while the capturing register's clock came at 492 ps, and
30 ps of uncertainty come off. The path holds six hold buffers, 174 ps at the slow corner. The project's flat timing of the top with its eight lane netlists (checks/flat_timing.py
on lzc_top-13) reads the same path at -1.76 ps (9 endpoints), and hold at +8.88 ps at FF.

The threshold stage 12_vt (flow/top_vt_eco.tcl) was written for this miss. On lzc_top-13's repair-stage
database it makes 38 registers SLVT, both failing ones among them, whose setup time is about 10 ps
shorter, and keeps one as it was for hold; the finished top, lzc_top-15, reads +12.0 ps of setup and
+5.5 ps of hold in the flow, with no slew over its limit. A run of sign-off's slack and electrical checks
alone on lzc_top-15 (signoff run --only slack,electrical, 8 cores) had written its functional slow-corner
reports when the working session ended, 15 minutes in: the worst setup path is mem_rd_data[130] into
g_entry[1].q[130] at +1.1 ps, and hold there is +19.0 ps, with no path violated. Its other corners and
modes and its verdict had not come, and no whole run has judged lzc_top-15.
