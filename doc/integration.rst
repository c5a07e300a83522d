Jostaberry-LZC integration
==========================

Jostaberry-LZC goes into the chip as one hard macro, ``lzc_top``, of 791.424 x 395.820 um on ASAP7. It holds
eight copies of the hardened lane, ``lzc_lane`` (187.056 x 145.260 um), in two rows of four, and between
the rows a spine with the dispatcher, the two return collectors and the AHB-Lite registers. Both outlines
were frozen with the RTL (*Jostaberry-LZC*, the design's plan, sections Lane area and Die outline). The
macro is delivered in two revisions, and each comes with the views of both levels, so that the lanes can
be timed inside the top. What the ports do is specified in *Jostaberry-LZC interfaces*.

This note gives what the chip team needs to place, connect, clock, time and power the macro. Unless a
figure names a whole sign-off run, it comes from the flow or from a partial check, and it says so. Figures
that name make-signoff-04 come from the layouts that ``make signoff`` built in a fresh clone of commit
fab1ba0 (release 1.1), the frozen RTL with the changes listed in runs/rtl_after_freeze.rst. Figures that
name make-signoff-03 come from release 1.0 (commit a059494) and were not taken again.


Pins
----

The top's signal pins sit where the spine and the central channel meet the die edge. The table sums up the
pin tables that the flow writes from the routed lane and top. They were written from lzc_lane-19 and
lzc_top-29; written again from the routed lane and top of run make-signoff-03, they came out unchanged.
They have not been written again from the layouts of make-signoff-04 (release 1.1).

=======  ===============================================  =====  ===========  ============================
edge     ports                                            pins   layers       span along the edge (um)
=======  ===============================================  =====  ===========  ============================
west     host write in, host read out                     552    M4, M6       y from 152.8 to 243.0
east     memory read in, memory write out                 565    M4, M6       y from 152.8 to 243.0
north    AHB-Lite, core_clk, hclk, core_rst_n, hresetn    91     M3, M5, M7   x from 391.5 to 400.1
south    scan_in, scan_out, scan_en, scan_mode            70     M3, M5, M7   x from 391.6 to 400.1
=======  ===============================================  =====  ===========  ============================

Each bus keeps its bits together in index order, and every port's position, layer and budget is listed in
the generated tables *Jostaberry-LZC pins* (sections Top pins and Lane pins), which ``make doc-pins`` writes
again from the routed DEF files of both levels.

Every lane port is on the lane's south edge, on M3 and M5. The compress path (raw_in, packed_out) takes the
west half and the decompress path (packed_in, raw_out) the east half, with core_clk at the middle of the
edge. In the top the north row (lanes 0 to 3) is placed as drawn, with its pins facing the spine, and the
south row (lanes 4 to 7) is mirrored about the x axis.


Clocks, resets and modes
------------------------

=========  ========  =====  ====================  ================================================
clock      period    pin    uncertainty           registers
=========  ========  =====  ====================  ================================================
core_clk   909 ps    north  30 ps setup, 8 hold   lanes, dispatcher, collectors, counters
hclk       2,500 ps  north  75 ps setup, 8 hold   AHB-Lite slave, control registers, counter copies
=========  ========  =====  ====================  ================================================

The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a holding
register loaded by a synchronized toggle, and the constraints bound each such path to 909 ps with no hold
check. Both clock trees are built inside the macro, and the Liberty views carry each tree's insertion delay
at their corner, so the chip's tree only needs to reach the two clock pins. On core_clk the port registers
stood within 24.9 ps of the mean arrival at SS (the top's whole run in make-signoff-04), inside the plan's
30 ps.

core_rst_n is asynchronous and active low. It may fall and rise at any time, and one two-flop
synchronizer samples it on core_clk. core_clk must run while core_rst_n is low, and core_rst_n must stay
low for at least four core_clk cycles. It is timed only by a 909 ps bound to that synchronizer, with no
hold check. hresetn is the AHB-Lite bus reset, synchronous to hclk, which the fabric asserts and releases
on an hclk edge from a register. It is timed as an AHB-Lite input. The cycle-by-cycle behaviour of the ports
around either reset is in *Jostaberry-LZC interfaces*, section Reset of one domain.

=======  =========  =======  ======================================
mode     scan_mode  scan_en  clocks
=======  =========  =======  ======================================
func     0          0        core_clk 909 ps, hclk 2,500 ps
shift    1          1        both 10 ns, each from its own pin
=======  =========  =======  ======================================

In shift mode the tester holds core_rst_n and hresetn inactive, and scan_mode bypasses the reset
synchronizer so that the tester drives the core reset directly. The macro has 34 chains. Chain 4l + c is
chain c of lane l, chain 32 holds the top's core_clk flops and chain 33 its hclk flops, and no chain mixes
clocks. The SRAMs are not scanned. The scan shift simulation passed 71,727 flops through all 34 chains of
the base top's routed netlist, and 72,180 flops through those of the ECO top, in the own checks of run
make-signoff-04, not part of sign-off.


Port budgets
------------

The budgets below are the largest external delays of the functional constraints, in and out, against the
clock named.

================  ========  ========  =========  =================================================
ports             clock     in (ps)   out (ps)   note
================  ========  ========  =========  =================================================
host (west)       core_clk  410       410        leaves about 470 ps inside the macro
memory (east)     core_clk  590       590        leaves about 290 ps inside the macro
AHB-Lite (north)  hclk      1,250     1,250      hresetn included
scan_in           core_clk  100                  4,000 ps on the chain's clock in shift mode
scan_out          core_clk            0          no setup check in func mode, 4,000 ps in shift
core_rst_n        core_clk  0                    909 ps bound, no hold check
================  ========  ========  =========  =================================================

The minimum delays are 0. The constraints assume a BUFx4_ASAP7_75t_R driving each input and 5 fF on each
output (4 fF at the lane), and 5% on-chip variation. The budget sums are derived in *Jostaberry-LZC*,
sections Port budgets of the top and Lane port budgets. Every lane input and output has 500 ps on
core_clk.

The constraints set each budget against the register whose clock arrival lies nearest the clock's mean in
the macro, so a budget counts from the clock as the macro's registers see it, not from the pin. Reading
them needs the sign-off command's SDC procedures, which find that register (``at_mean_arrival``). The chip's
timing should read the Liberty views instead, whose setup, hold and clock-to-output arcs start at the
clock pins and include the insertion delay.


Power
-----

Both levels have a grid of their own, and the top's straps over each lane land on the lane's supply pins.

==================  ===========================================================  ==================
level               grid                                                         supply pins
==================  ===========================================================  ==================
lzc_lane            M1 and M2 rails, M5 straps of 0.12 um in VDD and VSS pairs   M5, 35 straps each
                    every 5.4 um
lzc_top, spine      M1 and M2 rails, M5 straps every 10.8 um, M6 straps of       M7
                    0.288 um every 10.8 um, M7 straps of 0.544 um every 21.6 um
lzc_top, lanes      M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um    M7
                    every 10.8 um, each right above one of the lane's M5 pins
==================  ===========================================================  ==================

The top has 253 M7 pin shapes on each of VDD and VSS (the drop analysis of the top's whole run in make-signoff-04), which the chip's grid reaches from above. Static IR
drop is budgeted at 3% of the supply from the top's M7 pins down to the cells: 2% for the top, measured to
the lane pins, and 1% for the lane, measured from its M5 pins. The chip's own drop above M7 is outside it.
The sign-off figures were taken with ideal supplies at the pins, at the typical corner on the bench
workload.

=========  =======  ==============================================  =================================
level      budget   measured                                        run
=========  =======  ==============================================  =================================
lzc_lane   1%       0.23% on VDD (1.63 mV), 0.24% on VSS (1.65 mV)  make-signoff-04, lane
lzc_top    2%       1.33% on VDD (9.32 mV), 1.33% on VSS (9.29 mV)  make-signoff-04, top
                    at the spine's ends
=========  =======  ==============================================  =================================

At the lane pins the top's drop is 0.34% in the project's own estimate of the grid with the lanes loaded
(*Jostaberry-LZC*, section Top power grid). That figure is not from a sign-off run. The macro draws
344.0 mW at the typical corner on the bench workload, of which 300.9 mW are the eight lanes at 37.61 mW
each (make-signoff-04, the top's and the lane's whole runs). The ECO lane draws 37.75 mW on its bench
workload (make-signoff-04). Each SRAM is counted at the specification's 3 mW and its timing rests on a typical-only view with a 10% derate, so
every power, drop and SRAM timing figure is an estimate.


Revisions
---------

The base revision is the frozen RTL of commit d1e5710 with the changes of runs/rtl_after_freeze.rst. The ECO revision adds two functional changes, each
kept as a patch and applied by a script to the routed base database, with the clock tree, the ports, the
pin positions and the outline frozen. Both revisions therefore have the same pins and outline, and a chip
can be built around either.

=========  ==========================  ======================================================
ECO        level, module               change
=========  ==========================  ======================================================
ECO 1      lzc_lane, lzc_compressor    Lazy matching. Where the copy that starts one byte later
                                       is at least two bytes longer, the compressor emits a
                                       literal and that copy. The compressed format is the same,
                                       so lines written by either revision read back in both.
ECO 2      lzc_top, host arbiter       Demand lines first. While any lane offers a demand line,
                                       the host collector grants demand lines round-robin, and
                                       prefetch lines only when no demand line is offered. The
                                       order on host_rd changes, the ports do not.
=========  ==========================  ======================================================

The rules are given in *Jostaberry-LZC*, sections Lazy matching (ECO 1) and The top, and what the ports
show in *Jostaberry-LZC interfaces*, section Order, and requests that meet. The ECO revision's top is
built with the ECO lane as its block.

The ECO limit is 2% of a level's cells, added, moved or resized. The counts below are the cell lists of the
ECO builds (added, moved, resized and removed cells with their masters and places), which ``make
eco1-cells`` and ``make eco2-cells`` write next to each ECO build.

=======================  ======  =====  =======  =======  ==================  ===========================
build                    added   moved  resized  removed  added and changed   result
=======================  ======  =====  =======  =======  ==================  ===========================
ECO lane on the base     757     0      0        261      1.85% of 41,016     within the limit
lane
ECO top on the base top  305     0      0        91       0.63% of 48,128     within the limit
=======================  ======  =====  =======  =======  ==================  ===========================

These are the builds of run make-signoff-04, from a fresh clone of commit fab1ba0. ECO 1 adds 52
registers and ECO 2 adds 45, which join existing clock leaves and scan chains, with every old cell of each
level held in place and at its size. In run make-signoff-04 the ECO lane passed its whole sign-off run
with 29 checks (setup +11.3 ps at SS, hold +7.1 ps at FF, 37.75 mW, IR drop 0.24%). The ECO top passed 28
checks (setup +5.6 ps at SS, hold +7.5 ps at FF, 345.35 mW, IR drop 1.36%, clock slew 43.6 ps at TT) and
failed two: the design check (18 bench runs against 12) and the frozen check (its 13 new registers not
listed). Commit 0b05ff8 mends both; no whole run of the ECO top has judged it yet. Flat timing of the ECO
top with its eight ECO lanes gives +0.72 ps setup, inside the ECO lanes' compressor, and +7.50 ps hold (own check).


Hand-off views
--------------

``make handoff`` writes the views of both levels of both revisions, one folder each, under
build/handoff/base/ and build/handoff/eco/, with the level's name as the file name.

===========================  ===================================================================
file                         content
===========================  ===================================================================
LEVEL.gds                    The routed layout. The top's holds each lane as the lane's own layout,
                             and the SRAM macros are empty cells, since the kit's SRAM has no layout.
LEVEL.lef                    Abstract with the pins, and every layer that the level uses blocked
                             over its outline.
LEVEL_slow.lib,              Timing models of func mode at the SS, TT and FF corners. Each corner is
LEVEL_typical.lib,           written in a session of its own, and the top's read the lane's view of
LEVEL_fast.lib               the same corner.
LEVEL.v                      Routed netlist. The top's instantiates ``lzc_lane`` eight times, whose
                             netlist is the lane's.
LEVEL.spef                   Extracted parasitics, one RC corner. The top's stops at the lane pins,
                             so flat timing reads the lane's file once for each lane.
LEVEL_func.sdc,              Constraints of each mode, as sign-off reads them.
LEVEL_shift.sdc
===========================  ===================================================================

Two points about the timing models. They were written from the functional constraints without the input
driving cell, because the model would otherwise count the clock pin's driver into every arc. They also
leave out exceptions given with ``-to``, so scan_out keeps setup arcs that func mode waives, and the model
is tighter than the constraints there, never looser. Shift mode has no Liberty view and is timed from the
netlist, the SPEF and the shift constraints.

Before it copies anything, the target checks the stamps of the builds, so that each top was built on the
lane views that go with it, and each ECO on the base that is handed off. It reads every layout through such
stamps, never through its rules, so it cannot start a rebuild of a layout that was judged.

build/handoff/manifest.csv lists every view with its revision, level, kind, corner, mode, path, size and
SHA-256, the commit it was built from and whether the work tree had changes, and the whole sign-off run of
its level. The run is read from the log that ``make signoff`` leaves for each configuration (the log's first
line, its verdict line and its time). Where there is no log, the manifest says "no sign-off run". The
script stops with an error, and writes no manifest, when any view is missing or empty, or when a log
belongs to another design.


What was run
------------

Run make-signoff-04 built both revisions of release 1.1 from a fresh clone of commit fab1ba0 with one
``make signoff`` and judged each level.

==================================================  =====================================================
step                                                result
==================================================  =====================================================
whole sign-off of the lane                          SIGNOFF PASS, 28 checks passed
whole sign-off of the top                           SIGNOFF PASS, 29 checks passed
whole sign-off of the ECO lane                      SIGNOFF PASS, 29 checks passed
whole sign-off of the ECO top                       SIGNOFF FAIL, 28 checks passed; design (18 bench runs against 12) and frozen (13 new registers not listed), mended in commit 0b05ff8
own checks                                          all pass: flat timing, scan shift and SLVT share on
                                                    both revisions, the four-state run, utilization and
                                                    channels on the base, ECO limits on the ECO revision
hand-off views                                      not collected from these layouts; the 36 views and
                                                    the manifest that ``make handoff`` wrote in run
                                                    make-signoff-03 describe release 1.0
==================================================  =====================================================

Not run yet: a comparison of the top's Liberty views with flat timing of its netlist and SPEF, and a read
of the views by a chip-level flow.
