lzc_top-signoff-05: whole sign-off run of lzc_top-24, stopped
=============================================================

The top of lzc_top-24 (flow of commit 2b10128, routed lane of lzc_lane-15) went into a whole run of the
sign-off command, ``signoff run signoff/lzc_top.toml -j 12 --record``, at 04:50. The run was stopped at
06:10, after 16 checks had passed and before slack reported, because its timing reports already showed
four setup misses at SS. The hold miss of lzc_top-23 is gone: hold at FF reads +7.0 ps, where the partial
run on lzc_top-23 read -2.5 ps.

::

    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  crossings    7 of 7 items passed, 2432 s
    PASS  power        4 of 4 items passed, 3773 s
    PASS  electrical   13 of 13 items passed, 4268 s
    PASS  parasitics   3 of 3 items passed, 4272 s
    PASS  corners      11 of 11 items passed, 4276 s

Worst slack in the run's timing reports (ps):

========  ======  ======  ======
mode      corner  setup   hold
========  ======  ======  ======
func      SS      -4.9    +22.3
func      TT      +78.6   +12.6
func      FF      +118.6  +7.0
shift     SS      +4,675  +22.3
========  ======  ======  ======

The four misses run from the dispatcher's bus registers into lanes 7 and 0::

    -0.0049  u_dispatcher.u_raw_bus.q[271] to g_lane[7].u_lane/raw_in_tag[15]
    -0.0037  u_dispatcher.u_packed_bus.q[35] to g_lane[0].u_lane/packed_in_data[35]
    -0.0020  u_dispatcher.u_packed_bus.q[79] to g_lane[0].u_lane/packed_in_data[79]
    -0.0000  u_dispatcher.u_packed_bus.q[202] to g_lane[0].u_lane/packed_in_data[202]

The flow read these paths at +15 ps, since the threshold stage brings every path to 15 ps. The cause is
the via resistance. The router's own extraction counts every cut at 0 ohm, even with the cut layers'
resistances set, while sign-off's extraction counts the platform's 17.2 ohm a cut on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9. The spine-to-lane nets climb to M6 and M7 through
many cuts. OpenROAD's extraction of lzc_top-24's final DEF with those resistances (flow/extract_rc.tcl),
read into the flow's own timing session, gives -5.20 ps on the first path and +6.97 ps hold at FF,
against sign-off's -4.9 and +7.0. The flow's repair, threshold and finishing stages now time the top on
that extraction (commit 5de6679), and lzc_top-25 is built with it.

The own checks on lzc_top-24 (CHECKS_OUT under the machine's log folder) passed where they ended: SLVT
share 2.27% for the lane and 2.51% for the top, lane utilization 46.60%, channels 10.80 um, and scan
shift through all 34 chains (71,336 flops). Flat timing was stopped with the run.

Not run: slack as a check (its reports are above), drc (stopped at window 177), lvs, ir, grid, routing,
clocks, exceptions, constrained, sdc and macros.
