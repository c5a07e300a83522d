eco1_layout-01: ECO 1 as a script on the routed lane
====================================================

ECO 1 (lazy matching in the compressor, eco/eco1_lazy_matching.patch) was applied to the routed lane of
lzc_lane-15 with ``make eco1-gds`` (flow/eco1.mk), into build/lzc_lane_eco1. Make copies rtl/ and tb/ into
the build folder, applies both ECO 1 patches there and synthesizes the lane from the copy with the base
lane's words, keep list and constraints. The base lane is read through a stamp of its synthesis netlist,
final netlist, DEF and database, never through its rules. Then:

1. flow/eco_patch.py compares the base and ECO synthesis netlists with the base lane's final netlist, as for
   ECO 2, with one addition for the lane (``--rewire u_packer``, below).
2. flow/eco_apply.tcl applies the patch to the base lane's final database exactly as on the top, up to the
   timing on extracted wires. The lane's repair (flow/lane_eco_repair.tcl, named by ECO_REPAIR) then holds
   every old cell in place, repairs the nets of the new cells for slew and capacitance with every other net
   held, and repairs setup with no cell moves and without the steps that may change the clock tree. Slow
   nets and hold follow, and the changed nets are routed again.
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
against the ECO netlist, and leaves those nets out of reuse. ECO 2 does not use the option, and its patch is
unchanged (see Not checked).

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

Repair
------

Before repair the patched lane missed setup by 318.8 ps on extracted wires (TNS -18,769.5 ps), from
start_held through the start test into copy_live. The patch hangs new loads on reused nets, 64 of them on
one AND5x1 of the start test, and the later set loads every prefix_held and copy_set register once more.
In eco1-apply-01 most setup buffers sat behind single prefix_held, copy_set and start_held registers, two
for each.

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
+5.4 ps in eco1_layout-01, by its own estimate.

Results
-------

The finishing stage reads +17.76 ps setup and +8.18 ps hold on extracted wires, with no router marker.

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

The ECO misses the 2% limit. The 1,061 added cells are 683 copied cells, 52 registers and 326 repair buffers,
so the patch alone (735) fits, and its buffers do not. The plan's count of 492 cells is a difference of
synthesized netlists, and leaves out both the logic that synthesis restructures around the change and the
buffers that layout adds (the base lane grew by 18% from synthesis to its routed form). By the rule of the
plan's ECO limits the selector would be restructured before freeze, which is past. What is left to decide
is whether the lazy rule is built with fewer loads on the loop's registers, or the limit is read against
the patch's own cells.

Not checked
-----------

No whole sign-off run was made on the ECO lane, so its DRC, LVS, routing, IR drop, power, clocks, mutants,
coverage and gate-level simulation are not known, nor the scan shift through its chains. The top was not
rebuilt with the ECO lane.
