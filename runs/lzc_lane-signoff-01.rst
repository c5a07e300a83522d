lzc_lane-signoff-01: the first whole sign-off runs of the routed lane
=====================================================================

Both runs judged the routed lane of lzc_lane-14 (the flow's figures are in that record). The first run,
on commit 2d7e1ed, failed four checks on one cause. The tree stage puts a BUFx4 at each port whose net
reaches logic, and for the outputs it moved the port onto a new net and left the port's name on the inner
net. The DEF is legal that way, but the netlist written from it has a wire with the port's name, driven by
the logic, beside an assignment from the buffer's net to the port::

    fail drivers: 7 nets with drivers that can fight not listed under [[allow]] what = "drivers":
        packed_in_ready, packed_out_offer, packed_out_valid, raw_in_ready, raw_out_class and 2 more
    fail outputs: 7 of 562 outputs differ from the synthesised netlist
    fail final/test=decompress: ... raw_out_offer_class 1, expected 0 for tag 3af7

structure, equiv, rtl and gatesim failed on these seven ports, and record had no row yet. Everything else
passed, DRC and LVS included.

The finishing stage now gives each port's net the port's name back (the inner net becomes
port_logic_NAME) before it writes the database, DEF, netlist and SPEF. Only names change, so the stage's
timing is unchanged (+27.51 ps setup, +2.57 ps hold), and the GDS and the three timing views were written
again from it. The second run, with --record on commit f3f9f33, gave SIGNOFF PASS.

=====================  ============================  ==============================
check                  first run (2d7e1ed)           second run (f3f9f33, --record)
=====================  ============================  ==============================
structure              FAIL, 7 loops, 7 drivers      PASS 6 of 6
equiv, rtl             FAIL, 7 outputs, 3 registers  PASS 6 of 6 each
gatesim                FAIL on the final netlist     PASS 10 of 10
mutants                OPEN, 25 of 30                PASS, 26 of 30 and 18 of 20
record                 ERROR, no row                 12 figures written
verdict                SIGNOFF FAIL                  SIGNOFF PASS, 27 checks
=====================  ============================  ==============================

Figures of the second run:

==================================  =================================================
setup slack, func, SS / TT / FF     +35.8 / +173.1 / +223.7 ps
hold slack, func, SS / TT / FF      +17.6 / +8.5 / +7.0 ps
clock latency, skew, port skew      231.9 ps, 27.4 ps, 9.9 ps at SS; slew 24.1 ps
utilization                         46.60% (187.056 x 145.260 um, cells 6,367 um², SRAMs 6,224 um²)
power, of it SRAMs                  37.7 mW, 24.4 mW (typical corner, bench workload)
static IR drop                      0.35% (2.4 mV), limit 1%
DRC, LVS, router markers            0, pass, 0 (18,200 markers of 11 rules that stock blocks break too)
coverage                            99.31% lines, 97.91% branches
==================================  =================================================

The lane's mutants pass with no margin (26 of 30, the bar). The four survivors are listed in the mutant
report; by our reading of the RTL they cannot be seen at the lane's ports. The DRC deck ran on 57 of the
die's 285 windows, which sign-off draws. Power and IR drop rest on the SRAM's typical Liberty and the
specification's 3 mW for each SRAM, so they are estimates, and so is every timing path that touches an
SRAM.

Third run, on the changed assertion
-----------------------------------

The compressor's beat-order assertion changed after freeze (rtl_after_freeze.rst). It is not synthesized
and the lane's netlist stayed byte for byte the same, but the lane had to pass a whole run on this RTL
again. Two tries (with other jobs on the machine) lost the rtl check when the kernel's out-of-memory
killer stopped the RTL reader, and the second try's own process too. The third, with four cores (-j 4)
on commit 4d52f42, gave SIGNOFF PASS with the same figures in 54 minutes, and runs/signoff.csv was left
unchanged by its --record.
