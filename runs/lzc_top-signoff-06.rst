lzc_top-signoff-06: whole sign-off run of lzc_top-25
=====================================================

The top of lzc_top-25 (flow of commit 5de6679, routed lane of lzc_lane-15) went through a whole run of the
sign-off command, ``signoff run signoff/lzc_top.toml -j 12 --record``, from 06:34 to 09:21 (10,023 s),
with the ECO builds, their partial runs and the own checks sharing the machine. It ended in SIGNOFF FAIL
with 28 checks passed and one failed, slack, on one item::

    FAIL  slack        36 of 37 items passed, 6641 s
            fail pending/*: nothing fails under the pending row lzc_top:slack: remove the row
    SIGNOFF FAIL lzc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, faults, record

The pending list still held the row for lzc_top-23's hold miss. The run reads the list when it starts,
and a row under which nothing fails is a failure of its own. All 36 timing items passed. The row was
taken out while the run went on (commit 6b85604), and ``signoff run signoff/lzc_top.toml
--only slack -j 4`` on the same top with the corrected list then passed::

    PASS  slack        36 of 36 items passed, 2837 s
    figures: period_ns=0.909 setup_slack_ns=0.002523 hold_slack_ns=0.008421

So the top is not signed off by this run, but no figure of it misses its limit. The next whole run must
show SIGNOFF PASS.

=====================  ==========================================  ==========================================
check                  lzc_top-signoff-04 (lzc_top-21)             lzc_top-signoff-06 (lzc_top-25)
=====================  ==========================================  ==========================================
slack, setup at SS     FAIL, -1.1 ps on 1 of 19,545 endpoints      +2.5 ps (mem_wr_ready into
                                                                   hold_control), TT +80.2, FF +119.2 ps
slack, hold at FF      PASS, +4.3 ps                               +8.4 ps, SS +24.0, TT +14.1 ps
drc                    FAIL, 1 marker of V0.M1.AUX.3, 640 windows  PASS, 0 markers, 640 windows
ir                     PASS, 1.35% VDD, 1.38% VSS                  PASS, 1.38% VDD, 1.38% VSS
clocks                 PASS, port registers 23.6 ps, slew 28.1 ps  PASS, port registers 25.8 ps at SS (bar
                                                                   45.45), slew 28.2 ps at TT (bar 60)
electrical             PASS, worst slew 270 ps against 320         PASS, worst slew 287 ps against 320
mutants                PASS, 29 of 30 and 19 of 20                 PASS, 29 of 30 and 19 of 20
coverage               PASS, 98.76% lines, 97.04% branches         PASS, 98.76% lines, 97.04% branches
power                  341.7 mW                                    344.8 mW at TT on the bench workload
routing, lvs, others   PASS                                        PASS, 0 opens, 0 shorts, 0 rule markers
SLVT share (own)       5.30%                                       2.59%
=====================  ==========================================  ==========================================

The setup figure is the flow's own within 0.1 ps (+2.45 ps), since the flow now times the top on an
extraction with via resistances (runs/lzc_top-19.rst), and the hold figure is the flow's within 0.1 ps too
(+8.42 ps).

Own checks on lzc_top-25
------------------------

All pass (make with CHECKS_OUT under the machine's log folder, while the run went on):

==============================  ===================================================================
check                           result
==============================  ===================================================================
flat timing, top and 8 lanes    setup +2.52 ps (func SS), hold +8.42 ps (func FF), 4 sessions, pass
scan shift of the top           34 chains, 71,336 flops, core_clk and hclk, 0 misses
SLVT share                      lane 2.27%, top 2.59% (1,296 of 50,125)
utilization and channels        lane 46.60%, channels 10.80 um in both rows
==============================  ===================================================================

The lane's scan shift and the four-state run were not repeated here, as their inputs have not changed
since runs/lzc_top-signoff-04.rst.
