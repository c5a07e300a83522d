eco1_layout-01 to -03: ECO 1 as a script on the routed lane
===========================================================

ECO 1 (lazy matching in the compressor, eco/eco1_lazy_matching.patch) was applied to the routed lane of
lzc_lane-15 with ``make eco1-gds`` (flow/eco1.mk), into build/lzc_lane_eco1, three times (eco1_layout-01,
eco1_layout-02 and eco1_layout-03). The patch is the same in all three, and the layout of the new cells and
the repair differ. Make copies rtl/ and tb/ into the build folder, applies both ECO 1 patches there and
synthesizes the lane from the copy with the base lane's words, keep list and constraints. The base lane is
read through a stamp of its synthesis netlist, final netlist, DEF and database, never through its rules.
Then:

1. flow/eco_patch.py compares the base and ECO synthesis netlists with the base lane's final netlist, as for
   ECO 2, with one addition for the lane (``--rewire u_packer``, below).
2. flow/eco_apply.tcl applies the patch to the base lane's final database exactly as on the top, up to the
   timing on extracted wires. From eco1_layout-02 on, the placer places the new cells again from their
   first places, with every old cell locked (ECO_PLACE=incremental). The lane's repair
   (flow/lane_eco_repair.tcl, named by ECO_REPAIR) then holds every old cell in place, and the changed
   nets are routed again. What it repairs, and how, is given for each attempt below.
3. The lane's finishing stage fills and extracts the ECO database (FINISH_FROM=eco), the GDS is merged as
   the base's, and the slow, typical and fast views are written each in a session of its own.
4. flow/eco_cells.py writes the hand-off list of added, moved, resized and removed cells
   (``make eco1-cells``, build/lzc_lane_eco1/eco_cells.csv).

The patch
---------

The lazy compressor drives the packer's token inputs through new logic (token_literal[3] and
token_bytes[31:24]), so 55 packer endpoints (49 bits of chunk_held and 6 of chunk_bits) change although the
packer's RTL does not. Synthesis gives the packer another structure around those inputs, and copying its
cones from the ECO netlist took 233 cells. With ``--rewire u_packer`` the patch instead finds the packer
inputs whose function changed, pairs each with the new input that agrees with it on most patterns, and moves
the 27 packer pins that read them onto the new logic. It then checks every endpoint behind the moved pins
against the ECO netlist, and leaves those nets out of reuse. ECO 2 does not use the option. Its patch, written
again with the option's code in place on lzc_top-15 into a scratch folder, equalled the earlier one but
for the header line that names the input paths.

=========================================  ===============  ===============
figure                                     copied cones     packer rewired
=========================================  ===============  ===============
changed endpoints                          158              103
cells copied from the ECO netlist          918              683
registers added                            52               52
database nets reused                       218              100
old cells removed                          495              247
packer pins moved                                           27
=========================================  ===============  ===============

The 52 registers are later_set (32), later_next_group, copy_deferred, decide_deferred, window_deferred,
start_byte (8) and window_start_byte (8). None is removed.

First attempt (eco1_layout-01)
------------------------------

The repair of eco1_layout-01 buffered the nets of the new cells for slew and capacitance with every other
net held, repaired setup with no cell moves and a margin of 5 ps, then slow nets of the whole lane over
288 ps (90% of the slew limit) and hold with a margin of 2 ps. Before repair the patched lane missed setup
by 318.8 ps on extracted wires (TNS -18,769.5 ps), from start_held through the start test into copy_live.
The patch hangs new loads on reused nets, 64 of them on one AND5x1 of the start test, and the later set
loads every prefix_held and copy_set register once more. In eco1-apply-01 most setup buffers sat behind
single prefix_held, copy_set and start_held registers, two for each.

=========================================  ====================  ====================
repair                                     eco1-apply-01         eco1_layout-01
=========================================  ====================  ====================
design repair on the new cells' nets       not run               3 buffers
setup repair buffers                       397                   271
cells resized                              42                    69 (all new cells)
slew buffers (nets over 288 ps)            21 on 17 nets         21 on 17 nets
hold buffers                               31                    31
=========================================  ====================  ====================

eco1-apply-01 was the first build, with setup repair alone. Setup repair ended at +5.2 ps there and at
+5.4 ps in eco1_layout-01, by its own estimate. The finishing stage of eco1_layout-01 reads +17.76 ps setup
and +8.18 ps hold on extracted wires, with no router marker.

==========================================  ==================================================
check                                       result
==========================================  ==================================================
setup, hold in the flow (final stage)       +17.76 ps, +8.18 ps
ECO limits (checks/eco_limits.py)           1,061 added, 0 moved or resized, 247 removed:
                                            2.63% of 40,357 cells against 2% (807), FAIL
sign-off, --only on signoff/lzc_lane_eco    structure, frozen (52 clock tree changes
(run partial-01)                            allowed), equiv (against the ECO synthesis), rtl
                                            (against the patched RTL), bench (8 of 8, the
                                            compress run on the 284 lazy records), electrical
                                            (13 of 13) and slack (36 of 36): PASS
selection loop at SS (sign-off's slack)     +27.0 ps, copy_set[2] to copy_set[21], which is
                                            also the lane's worst setup path
hold at FF (sign-off's slack)               +8.8 ps, later_set[20] into a scan input
==========================================  ==================================================

::

    PASS  structure    6 of 6 items passed, 90 s
    PASS  frozen       6 of 6 items passed, 264 s
            note: clock_tree: frozen.except allows 52 changes
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  bench        8 of 8 items passed, 842 s
    PASS  rtl          6 of 6 items passed, 905 s
    PASS  electrical   13 of 13 items passed, 1423 s
    PASS  slack        36 of 36 items passed, 1424 s
    figures: period_ns=0.909 setup_slack_ns=0.027 hold_slack_ns=0.008798

eco1_layout-01 misses the 2% limit. The 1,061 added cells are 683 copied cells, 52 registers and 326 repair
buffers, so the patch alone (735) fits, and its buffers do not. The plan's count of 492 cells is a
difference of synthesized netlists, and leaves out both the logic that synthesis restructures around the
change and the buffers that layout adds.

Where the buffers came from
---------------------------

We read the worst paths of eco1_layout-01 before and after repair, and timed a scratch copy of its patched
database before repair, which gave the same figures (-318.8 ps, TNS -18,769.5 ps). The new cells were not
slow in themselves. Their nets were long and their drivers small, because synthesis sized them without
wires. The later set's start flag (later_next_group, a SDFHx1) drove 33 loads, select nets of OR2x4 cells
drove 52 and 78, and the reused AND5x1 of the start test drove 65::

    Fanout    Cap   Slew  Delay   Time   Description
        33   27.9  344.7  213.2  464.0 ^ u_compressor.later_next_group$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        78   61.2  151.0  112.4 1103.8 v eco1_cell_148/Y (OR2x4_ASAP7_75t_L)
        65   42.5  647.4  351.1  878.6 ^ u_compressor._06333_/Y (AND5x1_ASAP7_75t_R)

Over the 103 failing endpoints, the router's failing-path report put 200 ps of each path on wires,
against 8 ps for the best wires, and the paths ran 84 um between ends 20 um apart, all on average. The
first places of the new cells, each at the centre of its neighbours, weigh every neighbour alike, whatever
its net.

Setup repair sized cells for three rounds, which left -46.9 ps (TNS -2,571 ps), and then added its 271
buffers in a single buffering round to reach the 5 ps margin. 146 of them went onto the outputs of the
prefix_held (102) and copy_set (44) registers, which the new logic loads once more. Before repair no end
missed hold, and the 31 hold buffers padded ends that met it narrowly, 23 of them on paths from the lane's
input ports (raw_in_data into u_raw_in_stage, for example), which the base lane signed off unpadded. Most of
the 21 slow-net buffers went onto nets of the base lane that lzc_lane-15 already leaves between 288 ps and
the limit, the inputs of u_incoming_sram among them, and which sign-off passes.

On the scratch copy, with every old cell locked, sizing and threshold swaps of the new cells alone, the
start flag as a SDFHx4, design repair (2 buffers) and a last round of sizing brought the lane to -0.3 ps.
Setup repair then still added 267 buffers for a margin of 5 ps and 258 for 2 ps. With the new cells placed
again by the placer before the first route, the same steps left +25.4 ps and no setup repair was needed.

Second attempt (eco1_layout-02)
-------------------------------

eco1_layout-02 takes every fix that the reports above support:

1. The placer places the new cells again from their first places, with every old cell locked
   (``global_placement -incremental`` in flow/eco_apply.tcl, with ECO_PLACE=incremental from flow/eco1.mk).
   ECO 2 does not set it. The lane's wire (HPWL) went from 460,398 um to 457,205 um, and setup before
   repair from -318.8 ps to -293.9 ps (TNS -15,951.0 ps).
2. Each new register takes the scan flop that its loads ask for (SDFHx2 above 4 loads, SDFHx3 above 8 and
   SDFHx4 above 16). later_next_group became a SDFHx4 and start_byte[7] a SDFHx2.
3. Setup repair first sizes the new cells without buffers, cloning, pin swaps or remapping (360 cells, 23
   larger and 337 to another threshold voltage). Old cells are locked and keep their masters.
4. Design repair of the new cells' nets, with every other net held, took 2 buffers, on the AND5x1 of the
   start test (64 new loads) and on an INVx1 with 33 new loads. Setup repair then found no violation.
5. Only the ECO's own nets are repaired to 288 ps, and none was over it.
6. Hold repair has a margin of 0 and pads no end that meets hold (``-hold_missed_only``). It found none.

eco1_layout-02 added 737 cells (1.83%) and read +27.18 ps setup and +2.36 ps hold in the flow. Sign-off
(run partial-02) passed, but its hold at FF was +1.4 ps, on a scan hop of a new register::

    Startpoint: u_compressor.later_set[23]$_DFF_P_
    Endpoint: u_compressor.prefix_held[92]$_DFF_P_
      0.0357    0.1661 v u_compressor.later_set[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                0.0014   slack (MET)

The flow read +13.84 ps on the same hop. It takes the clock to QN of the scan flop at 43.8 ps at the fast
corner, where sign-off takes 35.7 ps, and later_set[23] shares the early clock leaf of copy_set[17], which
it follows in the chain. The base lane's own short paths are the raw_in_data inputs, with +2.36 ps in the
flow and +6.3 ps in sign-off.

Third attempt (eco1_layout-03)
------------------------------

eco1_layout-03 is eco1_layout-02 with hold repaired on the ECO's own nets to a margin of 8 ps, every other
net held. That took 4 buffers, on the scan inputs of prefix_held[92] and prefix_held[23] behind
later_set[23] and later_set[18], on the scan input of prefix_held[55] behind prefix_held[18], whose output
the new logic reads, and on the D input of window_bytes[23]. The hop of later_set[23] reads +27.55 ps in the
flow, and sign-off's worst hold is back on the raw_in_data inputs.

Before and after
----------------

========================================  ====================  ====================  ====================
figure                                    eco1_layout-01        eco1_layout-02        eco1_layout-03
========================================  ====================  ====================  ====================
new cells placed again by the placer      no                    yes                   yes
lane wire after legalizing (HPWL)         460,398 um            457,205 um            457,205 um
setup before repair, extracted            -318.8 ps             -293.9 ps             -293.9 ps
TNS before repair                         -18,769.5 ps          -15,951.0 ps          -15,951.0 ps
hold before repair                        +5.27 ps              +5.52 ps              +5.52 ps
new cells sized or swapped in repair      69                    360                   360
new registers given larger flops          0                     2                     2
cells copied from the ECO netlist         683                   683                   683
registers added                           52                    52                    52
design repair buffers                     3                     2                     2
setup repair buffers                      271                   0                     0
slow-net buffers                          21                    0                     0
hold buffers                              31                    0                     4
cells added                               1,061                 737                   741
old cells moved or resized                0                     0                     0
ECO limits (807 cells, 2%)                2.63%, FAIL           1.83%, pass           1.84%, pass
setup, hold in the flow (final stage)     +17.76 ps, +8.18 ps   +27.18 ps, +2.36 ps   +26.89 ps, +2.36 ps
sign-off setup at SS                      +27.0 ps              +35.8 ps              +35.8 ps
selection loop at SS (sign-off)           +27.0 ps              +41.7 ps              +39.9 ps
sign-off hold at FF                       +8.8 ps               +1.4 ps               +6.2 ps
sign-off run                              partial-01            partial-02            partial-03
========================================  ====================  ====================  ====================

From eco1_layout-02 on, sign-off's worst setup path is the decompressor's token queue (fetched_first into
entry[119]), a path of the base lane. The whole sign-off of lzc_lane-15 read +35.75 ps setup and +7.04 ps
hold.

Results of eco1_layout-03
-------------------------

eco1_layout-03 is the one in build/lzc_lane_eco1. It adds 741 cells, 1.84% of the lane's 40,357 against
the limit of 807, and moves or resizes no old cell. Of the added cells, 735 are the patch and 6 are
buffers. Sign-off's checks of equivalence (against the ECO synthesis), RTL (against the patched RTL),
structure, frozen views (52 clock tree changes allowed), electrical limits and slack pass::

    PASS  structure    6 of 6 items passed, 80 s
    PASS  frozen       6 of 6 items passed, 232 s
            note: clock_tree: frozen.except allows 52 changes
    PASS  equiv        6 of 6 items passed, 431 s
    PASS  rtl          6 of 6 items passed, 780 s
    PASS  electrical   13 of 13 items passed, 1569 s
    PASS  slack        36 of 36 items passed, 1572 s
    figures: period_ns=0.909 setup_slack_ns=0.03577 hold_slack_ns=0.00625

The ECO's SLVT cells (300 of the new cells) take the lane from 2.27% to 2.97% SLVT, against 35%
(checks/slvt_share.py).

Not checked
-----------

No whole sign-off run was made on the ECO lane, so its DRC, LVS, routing, IR drop, power, clocks, mutants,
coverage and gate-level simulation are not known, nor the scan shift through its chains. The bench was run
by sign-off for eco1_layout-01 only (partial-01). It reads the patched RTL, which the later attempts do not
change, and it was not run again. The top was not rebuilt with the ECO lane. flow/eco_patch.py was not
changed, so ECO 2's patch was not written again, and ECO 2's apply stage was not run with the changed
flow/eco_apply.tcl, whose new step runs only where ECO_PLACE is set.
