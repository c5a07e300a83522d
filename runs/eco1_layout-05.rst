eco1_layout-05: the ECO lane's parasitics, and the names of the new registers
==============================================================================

The first whole run of the sign-off command on the ECO lane, lzc_lane_eco-signoff-01
(``signoff run signoff/lzc_lane_eco.toml -j 12 --record``, on eco1_layout-04), was cut off when its
machine was shut down, and its folder was lost with the machine. Before that it had reported, among
others, PASS for equiv, coverage, grid, placement, frozen, macros, electrical, slack (36 of 36), corners,
crossings, gatesim, lvs, rtl and routing (no open), and FAIL for parasitics: 150 of 42,547 loaded nets
had no or partial parasitics at SS, TT and FF, clknet_leaf_139_core_clk first among them, although the
routing check found every net connected. The run gave no verdict, so it stands here as a stopped run.

The machine that followed had no build folder, so the base lane was built again from a fresh clone by
``make signoff-base`` (commit 8b8818e, see the record of that run), and ``make eco1-gds eco1-cells``
built the ECO lane on it in 3 min 57 s. It added the same 741 cells and removed the same 247 as
eco1_layout-04.

Reproduced and traced
---------------------

``signoff run signoff/lzc_lane_eco.toml --only parasitics -j 2`` on this ECO lane (999 s) failed in the
same way, on the same 150 nets. The extracted SPEF of the run holds every pin of
clknet_leaf_139_core_clk, and its resistors join all 25 of them to the driver. Read back by the timer,
with the run's own libraries, database and SPEF, ``report_parasitic_annotation -report_unannotated``
listed 150 partially annotated drivers, and under each only the clock pins of new ECO registers
(u_compressor.start_byte[0..7], window_start_byte[0..7], later_set[16..31] and the like), and the
timer warned that the SPEF's pins of these instances were not found.

The cause is the name under which the ECO script created the new registers. The database holds the
brackets of a name read from the netlist escaped (``start_bytes\[0\]$_DFF_P_``), and its look-up finds
a name with or without the escapes. flow/eco_apply.tcl created ``u_compressor.start_byte[0]$_DFFE_PP_``
without them. The netlist written from the database shows both kinds alike, but the DEF showed the new
ones unescaped, and the timer that reads the extractor's names back could not match the new registers'
pins. Every net that reaches a new register, its clock leaf among them, then read as partly unannotated.

Change
------

flow/eco_apply.tcl now creates each new register under its name with the brackets escaped, as the
netlist reader stores them. The same script applies ECO 2 to the top, so the ECO top's new registers
follow too.

Results (eco1_layout-05, flow of commit 1514352, on the base lane of the fresh-clone run)
-----------------------------------------------------------------------------------------

==========================================  ==================================================
check                                       result
==========================================  ==================================================
setup, hold in the flow (final stage)       +26.89 ps, +2.36 ps, as eco1_layout-04
router markers                              0
ECO limits (flow/eco_cells.py)              741 added, 0 moved or resized, 247 removed
sign-off ``--only parasitics``              PASS, 3 of 3 items (1,045 s)
sign-off ``--only frozen,equiv,rtl,         PASS: structure 6 of 6, frozen 6 of 6 (52 clock-tree
structure,slack,routing``                   changes allowed by frozen.except), equiv 6 of 6, rtl
                                            6 of 6, routing 6 of 6, slack 36 of 36 (setup +35.0 ps,
                                            hold +6.1 ps)
==========================================  ==================================================

The ECO lane has not yet had a whole run after this change.
