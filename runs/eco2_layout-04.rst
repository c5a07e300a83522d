eco2_layout-04 to -07: ECO 2 within its limit on lzc_top-24, with the ECO lane
==============================================================================

ECO 2 (demand lines first in the host collector, eco/eco2_class_priority.patch) was applied by
``make eco2-gds`` to the routed top of lzc_top-24, which a whole sign-off run was reading at the time. The
ECO top now holds the ECO lane of ECO 1 as its block, so the build first rebuilt that lane on the current
flow. Every build ran in build/lzc_lane_eco1 or build/lzc_top_eco2, or in a scratch folder, with 4 threads,
and read the base top and lane only through stamps of their content.

The patch is the same as on lzc_top-21 (runs/eco2_layout-01.rst): 10 changed endpoints, 24 registers
added and 8 removed, 122 cells copied from the ECO netlist, 14 database nets reused and 70 old cells left
without loads. The base top has 49,112 standard cells, so the limit is 982 cells.

ECO 1 on the current flow
-------------------------

flow/eco_apply.tcl now reads the constraints through read_top_constraints, which adds hold references at
the fast corner. ``make eco1-gds eco1-cells`` rebuilt the ECO lane in 2 min 36 s. Hold before repair
now reads +5.37 ps where it read +5.52 ps, and nothing else changed: the list of added and removed cells
equals that of eco1_layout-03, and a second build after the changes below wrote a byte-identical DEF.

==========================================  ==================================================
check                                       result
==========================================  ==================================================
setup, hold before repair                   -293.94 ps (TNS -15,951.00 ps), +5.37 ps
setup, hold in the flow (final stage)       +26.89 ps, +2.36 ps
router markers                              0
ECO limits (checks/eco_limits.py)           741 added, 0 moved or resized, 247 removed: 1.84% of
                                            40,357 cells against 2%, pass
hand-off LEF                                equal to the base lane's, byte for byte (1,135 pins,
                                            187.056 x 145.260 um)
==========================================  ==================================================

Why the patched top missed before repair
----------------------------------------

We timed the patched top on extracted wires before any repair, once with the former stage (the new cells
at the centres of their neighbours) and once with the new cells placed again by the placer
(ECO_PLACE=incremental). Two causes show in the paths.

The first is the core reset. The patch reuses the output net of core_rst_n_central for the reset of the
new arbiter registers and the credit and grant logic, and the stage's step that moves a new input onto the
nearest buffered copy of its net found no copy nearer than the register itself. So 15 new cells, 115 to
155 um away in the host collector, hung on the register's QN, which in the base drives two cells beside
it. Its delay went from 86.6 ps to 281.6 ps::

    base:   2    1.3   37.6   86.6  677.6 ^ core_rst_n_central$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    patch: 17   34.2  549.1  281.6  872.8 ^ core_rst_n_central$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

Every reset path of the top lost about 300 ps with it. The reset path into u_counters.lower[48] went from
+281.1 ps to -27.4 ps, and 47 old endpoints missed setup, by up to 34.9 ps (offer_q[5]). On lzc_top-21
the worst path of eco2_layout-03 (-144.6 ps into grant_q[1]) ran the same way, with 291.7 ps on that QN.

The second is the depth of the new arbiter. Its logic runs 13 cells deep from the registered offers to
grant_q (demand, candidates, the class's rotation, the pool and the priority chain), as synthesized
without wires, mostly in RVT. With the placer's places, its wires add little (under 7 ps a stage), and
grant_q[7] still missed by 121.6 ps. With the centres of the former stage (eco2_layout-04, which repeats
eco2_layout-02 on lzc_top-24) the wires add the rest: the full adder of the credit count drove its 6.5 fF
at a 309 ps slew, 225 ps for one cell, and credit[1] missed by 530.4 ps.

The fix
-------

A register's old loads sit beside it, so new loads far from it now get their own buffer. After the
nearest-copy step, flow/eco_apply.tcl looks at every old net that drives new cells. Where the driver is a
standard-cell register and the centre of its new loads lies more than 60 um from it, a BUFx4 is placed by
the register and drives the new loads. On lzc_top-24 this caught the reset alone (15 loads, 122 um
away), and the 47 old endpoints were back at their base slack. In the lane's ECO no such load lies over
50 um away, and its build did not change.

The depth of the arbiter is left to repair, in flow/top_eco_repair.tcl (named by ECO_REPAIR), which
follows the lane's repair:

1. Every old cell is locked again, so that it keeps its place and its master.
2. Setup repair sizes the new cells to a 10 ps margin, with no buffers, cloning, pin swaps or remapping.
   It resized 17 cells (3 larger, 14 to another threshold) and left only the base's own worst path,
   u_mem_collector.u_output.hold_control at +5.86 ps, under the margin.
3. Design repair buffers the nets of the new cells with every other net held: 20 buffers on 16 nets, 14 of
   them on the lanes' class outputs, which only the ECO reads and which cross the spine, 2 on the new
   reset branch, 2 on the scan enable that the new registers joined and 2 on outputs of the new class
   registers.
4. Setup repair with buffers on the same nets added nothing.
5. The ECO's nets over 288 ps (90% of the slew limit) are repaired. None were left.
6. Hold is repaired on the ECO's nets to 10 ps, every other net held (8 buffers).

The stage also routes from M2 up now, as the top's routing stage does (BOTTOM_LAYER=M2), and the lane's ECO
keeps M1. Both levels name their repair script, and the stage's former default repair is gone.

Before and after
----------------

The builds eco2_layout-04 to -06 stopped after the first route and the timing before repair, in scratch
folders. eco2_layout-07 is the build in build/lzc_top_eco2.

=========================================  ===========  ===========  ===========  ===========
figure                                     -04          -05          -06          -07
=========================================  ===========  ===========  ===========  ===========
new cells placed again by the placer       no           yes          yes          yes
buffer for the reset's new loads           no           no           yes          yes
lowest routing layer                       M1           M1           M1           M2
setup before repair                        -530.38 ps   -121.56 ps   -116.16 ps   -116.88 ps
TNS before repair                          -7,740.21    -1,122.73    -396.10      -408.31
hold before repair                         +2.94 ps     +7.11 ps     +7.19 ps     +7.05 ps
cells added                                146          146          147          175
old cells moved or resized                 0            0            0            0
share of the base's cells                  0.30%        0.30%        0.30%        0.36%
router markers                             0            0            0            0
setup, hold in the flow (final stage)                                             +5.86, +7.63
=========================================  ===========  ===========  ===========  ===========

On lzc_top-21, eco2_layout-02 added 832 cells and changed 309 old ones (2.31%), and eco2_layout-03 added
490 and changed 675 (2.36%).

Results of eco2_layout-07
-------------------------

The 175 added cells are the 122 copied cells, the 24 registers, the reset's buffer, 20 design repair
buffers and 8 hold buffers. No old cell moved or changed its master. The flow's worst setup and hold are
the base top's own paths (+5.82 ps and +7.63 ps on lzc_top-24). The paths through the ECO's cells keep
more than the 10 ps that the flow may read too kindly on long nets and at the fast corner::

    u_host_collector.credit[2]$_DFF_P_/D      setup  +13.96 ps
    u_host_collector.grant_q[7]$_DFF_P_/D     setup  +18.35 ps
    u_host_collector.credit[1]$_DFF_P_/D      setup  +20.21 ps
    u_host_collector.u_arbiter.after_prefetch[1]$_DFFE_PP_/SI   hold at FF  +22.37 ps

==========================================  ==================================================
check                                       result
==========================================  ==================================================
setup, hold in the flow (final stage)       +5.86 ps, +7.63 ps, no slew or capacitance violator
ECO limits (checks/eco_limits.py)           175 added, 0 moved or resized, 78 removed: 0.36% of
                                            49,112 cells against 2% (982), pass
router markers                              0
GDS                                         130 cells from their layouts, 8 blocks (the ECO lane)
==========================================  ==================================================

The ECO lane in the ECO top
---------------------------

The ECO top's stages read the ECO lane's slow and fast Liberty, its GDS merge takes the ECO lane's GDS and
an abstract made from the ECO lane's database as the base top's is made from the base lane's, and
signoff/lzc_top_eco.toml names these views through [vars] (lane and lane_abstract), which
signoff/lzc_top.toml sets to the base lane's. The copy of the sources that the ECO top synthesizes now
takes the patches of both ECOs, so that its bench and RTL checks read the lazy compressor. Its synthesized
netlist did not change, since the top reads the lane as a black box.

The hand-off LEF of the ECO lane equals the base lane's. The router's abstract differs in three M3
obstruction rectangles at x 117.8 to 128.1 um along the lane's north edge, all within 0.42 um of it. The
database keeps the base abstract's lane, whose pins are the same, and no routed M2, M3 or M4 wire of the
base top or of the ECO top comes within 0.1 um of those rectangles at any of the eight lanes (a script over
the routed signal wires of both DEF files). The ECO lane's Liberty gave the same setup slack as the base
lane's on the patched top before repair (-121.56 ps), and +7.11 ps of hold where the base lane's gave
+6.84 ps.

Sign-off, partial runs
----------------------

Each level's partial run judged its build in build/lzc_lane_eco1 and build/lzc_top_eco2 with
``--only equiv,rtl,structure,frozen,electrical,slack -j 2``, in a folder of its own. The ECO lane's run
(partial-04) passes as on eco1_layout-03::

    PASS  structure    6 of 6 items passed, 78 s
    PASS  frozen       6 of 6 items passed, 238 s
            note: clock_tree: frozen.except allows 52 changes
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  rtl          6 of 6 items passed, 685 s
    PASS  electrical   13 of 13 items passed, 1251 s
    PASS  slack        36 of 36 items passed, 1253 s
    figures: period_ns=0.909 setup_slack_ns=0.03577 hold_slack_ns=0.00625

The ECO top's run on eco2_layout-07 fails slack on paths of the base top alone::

    PASS  structure    7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 297 s
    PASS  frozen       6 of 6 items passed, 540 s
            note: clock_tree: frozen.except allows 32 changes
    PASS  electrical   13 of 13 items passed, 2977 s
    FAIL  slack        35 of 36 items passed, 2979 s
            fail setup/func/SS: -0.004595 ns (at least 0), u_dispatcher.u_raw_bus.q[271]$_DFF_P_/QN to
            g_lane[7].u_lane/raw_in_tag[15]; 4 of 19577 endpoints miss, by 0.009828 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.004595 hold_slack_ns=0.006962

The four misses run from the dispatcher's bus registers through the spine's long nets into lanes 7 and 0,
which the flow reads at +15 ps. No cell or net of the ECO is on them, and the timing report of the whole
run lzc_top-signoff-05 on lzc_top-24, read while it ran, has the same four paths at -4.9, -3.7, -2.0 and
0.0 ps. The ECO's own paths keep more in sign-off than in the flow: grant_q[7] +34.6 ps and credit[2]
+40.7 ps at SS, and the scan hops of the new registers +14.3 ps of hold at FF (after_demand[0] into
u_mem_collector.u_repeat_beat.q[124]), where the flow read at least +22.4 ps.

On lzc_top-25
-------------

The base top was rebuilt as lzc_top-25, timed on an extraction with via resistances
(runs/lzc_top-19.rst), and ``make eco2-gds eco2-cells`` applied ECO 2 to it unchanged (eco2_layout-08),
with the ECO lane of eco1_layout-04. The stamps of the base top and ECO lane started the rebuild, and no
rule of the base ran.

==========================================  ==================================================
check                                       eco2_layout-08
==========================================  ==================================================
setup, hold before repair                   -127.31 ps (TNS -463.10 ps), +6.59 ps
setup, hold in the flow (final stage)       +2.44 ps, +8.42 ps (the base's own paths)
router markers                              0
ECO limits (checks/eco_limits.py)           169 added, 0 moved or resized, 78 removed: 0.34% of
                                            50,125 cells against 2%, pass
==========================================  ==================================================

``signoff run signoff/lzc_top_eco.toml --only structure,equiv,rtl,frozen,electrical,slack,bench -j 3``
passes all seven checks::

    PASS  bench        16 of 16 items passed, 283 s
    PASS  frozen       6 of 6 items passed, 600 s
            note: clock_tree: frozen.except allows 32 changes
    PASS  electrical   13 of 13 items passed, 3102 s
    PASS  slack        36 of 36 items passed, 3104 s
    figures: bench_compress_mbps=35203 bench_decompress_mbps=35203 bench_read_latency_cycles=26
             period_ns=0.909 setup_slack_ns=0.002514 hold_slack_ns=0.008421

Setup +2.5 ps at SS and hold +8.4 ps at FF are the base top's figures in the flow, within 0.1 ps.

Not checked
-----------

On lzc_top-24 (eco2_layout-07) the ECO top missed setup in sign-off by 4.6 ps on the base top's paths
into the lanes, which the ECO leaves as they are. On lzc_top-25 (eco2_layout-08) they pass. No whole sign-off run was made on either ECO
level, so DRC, LVS, routing, antennas, IR drop, clocks, power and the bench are not known for them, and the
``levels`` check of the ECO top needs a whole run of the ECO lane. Flat timing and scan shift of the ECO
top with the ECO lanes were not run. The DRC effect of the three changed obstruction rectangles is judged
only by the distance check above.

The build in build/lzc_top_eco2 was made before the last edits to comments in flow/eco_apply.tcl and
flow/top_eco_repair.tcl and before the ECO stage stopped passing the unused LANE_LEF. The stage run again
with the final scripts in a scratch folder wrote the same eco.def, and the ECO lane built again wrote the
same DEF, Liberty and LEF.
