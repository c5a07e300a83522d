lzc_top-signoff-04: whole sign-off run of lzc_top-21
=====================================================

The top of lzc_top-21 (flow of commit 6aac7f1, with the routed lane of lzc_lane-15 as its block) went
through a whole run of the sign-off command, ``signoff run signoff/lzc_top.toml -j 12 --record``, from
00:34 to 03:25 (10,200 s) while other jobs shared the machine. It ended in SIGNOFF FAIL: 27 checks
passed, and drc and slack failed on one item each. Against lzc_top-signoff-03 (lzc_top-15), the IR drop
is met and the SLVT share has fallen from 29.76% to 5.30%.

=====================  ==========================================  ==========================================
check                  lzc_top-signoff-03 (lzc_top-15)             lzc_top-signoff-04 (lzc_top-21)
=====================  ==========================================  ==========================================
ir                     FAIL, 2.48% VDD, 2.66% VSS at lane 0        PASS, 1.35% VDD, 1.38% VSS at the spine's
                                                                   west end; lanes 0.34%
slack, setup at SS     PASS, +1.1 ps                               FAIL, -1.1 ps on 1 of 19,545 endpoints
slack, hold at FF      PASS, +4.9 ps                               PASS, +4.3 ps (mem_rd_data[40])
drc                    PASS, 640 windows                           FAIL, 1 marker of V0.M1.AUX.3, 640 windows
clocks                 PASS, port registers 22.5 ps from the mean  PASS, 23.6 ps at SS; clock slew 28.1 ps
electrical             PASS                                        PASS, worst slew 270 ps against 320
mutants                PASS, 27 of 30 and 19 of 20                 PASS, 29 of 30 and 19 of 20
coverage               PASS, 98.76% lines, 96.25% branches         PASS, 98.76% lines, 97.04% branches
power                  341.7 mW                                    341.7 mW
lvs, routing, others   PASS                                        PASS
=====================  ==========================================  ==========================================

::

    FAIL  slack        35 of 36 items passed, 4575 s
            fail setup/func/SS: -0.001123 ns (at least 0), u_host_collector.u_output.took_q$_DFF_P_/QN
            to u_host_collector.u_output.u_hold.q[127]$_DFF_P_/D; 1 of 19545 endpoints miss
    FAIL  drc          3 of 4 items passed, 6645 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (317.78, 197.24) in lzc_top; stock blocks have none
    PASS  ir           2 of 2 items passed, 9628 s
    SIGNOFF FAIL lzc_top (not signed off): 27 passed; failed: drc, slack

The setup miss is a path that the flow read at more than +8.6 ps. It runs from took_q through six SLVT
buffers and a chain of gates to the host collector's output register, and sign-off's extraction gives
long nets more delay than the router's (runs/flow_signoff_timing.rst). The DRC marker lies on an OR2x2's B pin, where the router
joined two V1 cuts with a piece of M1 that widened the metal over the cell's V0 cut. runs/lzc_top-19.rst
gives both fixes, which made lzc_top-22 and lzc_top-23. The mutants check's equivalence proof of the two
survivors was again stopped for memory (Yosys, exit -9), so neither survivor is proved equivalent.

The run wrote its figures to runs/signoff.csv (--record), so they are those of a failed run, and the next
whole run with --record replaces them.

Own checks on lzc_top-21
------------------------

====================================  ===================================================================
check                                 result
====================================  ===================================================================
flat timing (checks/flat_timing.py)   setup +6.66 ps at SS, hold +5.05 ps at FF, both modes, pass (4,539 s)
scan shift of the top                 34 chains, 71,336 flops, 0 misses, pass, after the models of SDFHx2
                                      to SDFHx4 were added (the first try stopped on the missing SDFHx4)
scan shift of the lane (lzc_lane-15)  4 chains, 8,001 flops, 0 misses, pass
four-state run of the top RTL         0 misses
lane utilization, channels            46.60%, 10.80 um, pass
SLVT share                            lane 2.27%, top 5.30%, pass
====================================  ===================================================================

lzc_top-23
----------

Sign-off checks run on lzc_top-23 (commit d028937) with -D top so far, as ``--only
slack,electrical,clocks,drc,routing,ir`` (run top23-partial):

The run was stopped unfinished to land the session's work, so it gave no verdict. Before the stop it
had written its static timing reports of the fast corner in both modes and of the slow corner in shift
mode, and none of the slow corner's functional reports. They show setup met (+360.8 ps at FF, +9.4 ns in
shift mode) and a hold miss at FF of -2.5 ps, from mem_rd_data[13] into the dispatcher's east register
g_entry[1].q[13], in both modes, where the flow had read no hold slack under +4.27 ps. The path's five
hold buffers (BUFx2 and BUFx4) and its register are all SLVT, made so by the repair stage's setup repair
or by the threshold stage's path swaps at 15 ps (which of the two was not traced). Both judge hold by the
flow's view of the fast corner, and on this port path that view is at least 6.8 ps kinder than
sign-off's. Sign-off takes the port budgets' reference register at
each corner on its own (here u_dispatcher.u_packed_bus.q[122], clocked at 313.7 ps at FF), and the flow's
session, holding both corners, does not. So lzc_top-23 does not pass hold either, and its DRC had done
about half of its 640 windows with nothing printed when it was stopped.

The next step is a hold view of the fast corner in the threshold stage that takes its reference register
as sign-off does, and a path swap that leaves hold buffers on port paths alone.

Not run on lzc_top-23: a whole run, and with it the equivalence, structure, gate-level simulation,
power and LVS checks of its netlist and GDS, and its flat timing.
