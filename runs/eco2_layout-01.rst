eco2_layout-01: ECO 2 as a script on the routed top
===================================================

ECO 2 (demand lines first in the host collector, eco/eco2_class_priority.patch) was applied to the routed
top of lzc_top-15 with ``make eco2-gds``, first on commit 5a7eef7 and again with the slew repair below. Make copies rtl/ and tb/ into
build/lzc_top_eco2/src, applies both ECO 2 patches there and synthesizes the top from the copy with the
base script and constraints. Then:

1. flow/eco_patch.py compares the base and ECO synthesis netlists with the base top's final netlist. An
   endpoint is changed if its simulated value differs (512 random patterns) or if it reads another set of
   registers and inputs. For each changed endpoint it walks the ECO netlist's fan-in and copies a cell only
   where no net of the database computes the same values from the same registers.
2. flow/eco_apply.tcl takes the base top's final database, takes the fill out and holds every placed cell.
   It adds the copied cells and the new registers (as scan flops), moves the changed endpoints onto the new
   logic, removes the old logic that is left without loads and the registers that the ECO drops (their
   scan chain bridged), and places each new cell at the centre of its drivers and loads. Each new register
   takes the clock leaf and scan enable of the nearest register on core_clk and follows it in its chain.
   Detailed placement then moves only the new cells, the changed nets are routed again, and setup, slews
   over 90% of their limit and hold are repaired on extracted wires and routed once more.
3. The top's finishing stage fills, extracts and writes the views, and the GDS is merged as the base's.

The patch
---------

The changed endpoints are the eight grant_q registers and two bits of the credit count (credit[1] and
credit[2]). No endpoint differed in simulation, since a grant needs every grant_q low, which random states
seldom give; all ten were found by the registers they read. The credit bits read the old round-robin state
through the OR of the grant, whose value the ECO does not change, so they are copied only because their
old logic reads registers that the ECO removes. The ECO also needs offer_class_q, which the base synthesis
had dropped as unread.

=====================================  ==========
figure                                 value
=====================================  ==========
changed endpoints                      10
registers added                        24 (after_demand, after_prefetch, offer_class_q)
registers removed                      8 (after_last)
cells copied from the ECO netlist      122
database nets reused                   14
old cells removed                      70
repair buffers, setup / slew / hold    354 / 9 / 29
=====================================  ==========

Before repair the copied credit logic missed by 568.5 ps on extracted wires: a chain of 15 unsized cells
from offer_q to credit[1], among them a full adder of 238 ps. Repair brought it to +11.3 ps.

Results
-------

The first build (commit 5a7eef7) passed lock, structure, equiv, rtl and bench in sign-off, and met slack
(setup +0.5 ps at SS, hold +4.9 ps at FF), but failed electrical: ten pins over the 320 ps slew limit, up
to 752 ps at SS, on the lanes' raw_out_offer_class outputs, which only the ECO reads and which run from
the lanes' own drivers to the collector. It also failed frozen on the clock tree, with the 24 added and 8
removed registers, which are now listed under except. The stage now repairs slews over 90% of the limit
after setup repair, with every other net held, which put 9 buffers on 7 nets.

==========================================  ==================================================
check (second build)                        result
==========================================  ==================================================
setup, hold in the flow (final stage)       +11.34 ps, +5.55 ps
ECO limits (checks/eco_limits.py)           538 added, 298 moved or resized, 78 removed: 1.85%
                                            of 45,236 cells against 2%, pass
SLVT share (checks/slvt_share.py)           29.92%, pass
sign-off, --only on signoff/lzc_top_eco     equiv (against the ECO synthesis), rtl (against the
                                            patched RTL), structure, frozen (32 clock tree
                                            changes allowed), electrical (13 of 13) and slack
                                            (36 of 36): PASS. Setup +0.4 ps at SS (mem_rd_data
                                            into the dispatcher, as in the base), hold +4.9 ps
                                            at FF
==========================================  ==================================================

The bench was judged on the first build only, as it runs on the RTL. Not run on the ECO top: a whole
sign-off run, flat timing and scan shift, and its IR drop is the base top's miss. The ECO lane (ECO 1) is not
built, so the ECO top still holds the base lane.

Five earlier tries of the layout stage, by hand on the same inputs, are not kept. Two stopped on faults of
the stage: an old register's own logic still read it (the stage now cuts a removed register's input
first), and a held cell had been removed before it was released. The third placed each new cell at the
centre of every pin on its nets, which pulled cells on a reset net towards its root, and missed by
858.6 ps before repair, which then took 1,706 buffers. Taking only each cell's drivers and loads, then
the nearest buffered copy of a reused net, then spreading chains of new cells evenly brought the miss to
720.0, 643.1 and 568.5 ps, and the repair buffers to 1,109, 502 and 354. The last is the stage of commit 5a7eef7.

Two tries at the slew repair are not kept either. repair_design on placement estimates over the whole top
ahead of setup repair resized 2,467 cells and added 839 buffers, left one router violation, and extraction
then stopped on an open net. Repairing only the slow nets on extracted wires, but ahead of setup repair,
left setup repair to resize cells alone, and it stopped 98 ps short. After setup repair it added the 9
buffers above and setup repair worked as before.

On the top of lzc_top-21
------------------------

The same stage, unchanged, was run on the top of lzc_top-21 (commit 76a1fa6, build/lzc_top_eco2), with the
base lane. The patch is the same (10 changed endpoints, 24 registers added, 8 removed, 122 cells copied),
but the patched top missed setup by 514.2 ps before repair, into u_host_collector.credit[2] and the
arbiter's after_prefetch registers, where it missed by 568.5 ps on lzc_top-15. Setup repair then added 618
buffers, slew repair 7 and hold repair 61.

==========================================  ==================================================
setup, hold in the flow (final stage)       +5.68 ps, +5.03 ps
ECO limits (checks/eco_limits.py)           832 added, 309 moved or resized, 78 removed: 2.31%
                                            of 49,396 cells against 2%, FAIL
==========================================  ==================================================

The ECO now misses its limit on the new base, and the cause is the number of setup buffers, not the patch.
The base of lzc_top-21 gives SLVT only by path, while the stage's repair still has every threshold, so the
comparison with lzc_top-15 is not like for like. No sign-off check was run on this build.

With the lane's placement step (eco2_layout-03) the same script, run with ECO_PLACE=incremental so that
the new cells are placed again with every old cell locked, missed by 144.6 ps before repair instead of
514.2 ps. Setup repair added 265 buffers instead of 618, but 675 old cells were moved or resized, so the
ECO changed 490 added and 675 moved or resized cells, 2.36% of 49,396 (FAIL), with +3.32 ps setup and
+5.10 ps hold in the flow. Which step moved or resized the old cells was not traced. The top's repair may
size old cells and buffer freely, and the lane's repair (sizing the new cells first, with every old cell
locked) has not been tried on the top.
