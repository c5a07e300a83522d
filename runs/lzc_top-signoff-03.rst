lzc_top-signoff-03: the first whole sign-off run of the top to end
=================================================================

The run judged the routed top of lzc_top-15 (lzc_top-13 with the threshold stage 12_vt, see
lzc_top-signoff-02.rst) with the routed lane of lzc_lane-15 as its block, on commit 4e04405, with 12
cores and --record, in 2 hours 35 minutes. The pending list held only the flat timing row, an own key.
The lane had passed its own whole run on the same GDS and RTL (lzc_lane-signoff-02). With 12 cores the
DRC deck's 640 windows took 45 minutes, against the two and a half hours in which the previous run had
done 200 of them with 4.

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
bench        PASS 14 of 14: 35,203 MB/s each way, read latency 26 cycles
coverage     PASS 3 of 3
gatesim      PASS 20 of 20
mutants      PASS 2 of 2: 27 of 30 caught, 19 of 20 in control logic; the survivors' equivalence proofs
             did not run, since their Yosys process was killed (exit -9) for memory
crossings    PASS 7 of 7
placement    PASS 4 of 4 (a tap within 12.42 um of every cell)
grid         PASS 7 of 7
macros       PASS 7 of 7
lvs          PASS 7 of 7 (the GDS's metal and vias traced to the cells' and lanes' pins; asap7 has no
             LVS deck)
parasitics   PASS 3 of 3
corners      PASS 11 of 11
electrical   PASS 13 of 13: worst slew 272.9 ps against 320 ps, every port buffered
slack        PASS 36 of 36: setup +1.1 ps at SS (mem_rd_data[130] into the dispatcher's east register
             g_entry[1].q[130]), +86.9 ps at TT, +130.5 ps at FF; hold +19.0 ps at SS, +11.6 ps at TT and
             +4.9 ps at FF, on a scan path inside the dispatcher's east register (q[66] to q[72]/SI)
clocks       PASS 16 of 16: port registers within 22.5 ps of the mean at SS (limit 45.45 ps), clock slew
             26.7 ps at TT (limit 60 ps)
drc          PASS 3 of 3, on 640 of the die's 3,200 windows (180,567 markers in 16 rules that stock
             blocks break too)
routing      PASS 6 of 6: no open, short or rule violation on 50,420 signal nets
power        PASS 4 of 4: 341.7 mW at TT on the workload, each lane counted with the 37.69 mW of its
             own run
ir           FAIL 0 of 2: 2.48% (17.3 mV) on VDD and 2.66% (18.6 mV) on VSS, against 2%, both at lane 0
sdc          PASS 21 of 21
constrained  PASS 19 of 19
exceptions   PASS 3 of 3
levels       PASS 1 of 1
goals        PASS 3 of 3
antenna      N/A, the kit has no antenna rules
===========  =========================================================================================

The verdict was SIGNOFF FAIL, on IR drop alone, and the run wrote 16 figures of the top to
runs/signoff.csv.

The IR drop
-----------

The check feeds each supply over the top's 37 M7 straps and puts each lane's power into the grid as one
load. Its current map shows where that load leaves. In lane 0, 33.4 of the 53.7 mA go up through the
M5 to M6 cuts of the one M6 strap at y = 316.3 um, near the lane's middle row, and on to the M7 straps
through nine M6 to M7 via arrays of about 3.8 mA each. The straps above and below carry 10.8 and 5.7 mA,
and the rest little. The drop is therefore in those cuts and in the M6 strap, at the same place in every
lane: 15.9 to 17.3 mV on VDD in the upper row of lanes and 12.0 to 14.1 mV in the lower one.

The top's grid had M6 straps every 10.8 um and M7 straps every 21.6 um. lzc_top-16 halves both pitches,
which doubles the M5 to M6 cuts over each lane and the M7 feeds, at about 11% of the M6 and M7 tracks
over the lanes, where the top routes only on those two layers. The miss stands in signoff/pending until a
run has judged that grid.

Own checks on lzc_top-15
------------------------

========================================  =========================================================
check                                     result
========================================  =========================================================
flat timing (checks/flat_timing.py)       pass: setup +0.75 ps at SS in the functional mode, hold
                                          +5.54 ps at FF; shift mode +20.46 ps and +5.54 ps hold
scan shift (checks/scan_shift.py)         pass: 34 chains, 71,336 flops, no bit missed
SLVT share (checks/slvt_share.py)         29.76% of 45,236 cells (13,464), limit 35%
========================================  =========================================================

Flat timing ran with one session at a time and three threads, 61 minutes in all, beside the sign-off
run. The flat setup path is the same mem_rd_data path that sign-off reads at +1.1 ps.
