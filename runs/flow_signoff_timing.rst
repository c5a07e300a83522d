Flow against sign-off: the top's input paths
=============================================

The top's input budgets count from a reference register that the constraints pick when they are read, the
one whose clock arrival lies nearest the mean (sign-off's ``at_mean_arrival``). On lzc_top-15 the flow
read mem_rd_data[130] into the dispatcher's east register g_entry[1].q[130] at +12.5 ps at the slow
corner, and sign-off (lzc_top-signoff-03) at +1.1 ps. On lzc_top-13 the two had read +12.3 and -0.9 ps on
a path of the same kind. This record finds the cause and proposes the fix.

Cause
-----

The threshold stage and the finishing stage read the constraints right after the database and before
extraction, so the reference register was picked on clock nets with no wire load. There the dispatcher's
east registers stand at the mean, and the constraints took g_entry[1].q[100]. On extracted wires the same
register is 12 ps ahead of the mean, exactly like the east registers that capture the inputs, so the flow
counted each east input from a clock as early as its own capture clock. Sign-off reads its parasitics
before the constraints and picks u_host_collector.u_repeat_line.q[5], 0.1 ps from its mean. Its east
inputs therefore start 12 ps later against the same capture clock. The repair stage reads the constraints
again on extracted wires, so it saw the right budgets, but the stages after it did not.

Clock arrivals at the slow corner, midway between early and late, as the constraints measure them (ps):

=====================================  ===========  =====================  ================
register                               no wires     flow's extraction      sign-off, SS
=====================================  ===========  =====================  ================
mean of the 7,178 core_clk registers   325.6        535.6                  543.4
g_entry[1].q[100], flow's reference    325.6        523.4                  531.6
g_entry[1].q[130], capture             325.4        522.7                  530.9
u_repeat_line.q[5], sign-off's         310.8        534.8                  543.2
u_repeat_beat.q[3]                     310.8        535.5                  544.9
=====================================  ===========  =====================  ================

The worst sign-off path, term by term, from the flow's report and sign-off's (ps, effect on sign-off's
slack against the flow's):

=====================================  ==========================  ===========================  ======
term                                   flow                        sign-off                     effect
=====================================  ==========================  ===========================  ======
reference clock, late                  560.83 (g_entry[1].q[100])  580.01 (u_repeat_line.q[5])  -19.19
input delay                            590                         590                          0
port driver (BUFx4_ASAP7_75t_R, 5 fF)  6.55                        6.79                         -0.24
hold buffers and wires to D            168.55                      168.22                       +0.33
capture clock, early                   485.20                      493.01                       +7.80
setup uncertainty                      30                          30                           0
clock reconvergence pessimism          0                           0                            0
library setup time                     25.79                       25.86                        -0.07
slack                                  +12.48                      +1.13                        -11.36
=====================================  ==========================  ===========================  ======

The 19.2 ps at the reference are 10.9 ps of a register picked on extracted wires, 0.4 ps of picking it at
one corner and 7.9 ps of sign-off's extraction. That extraction moves the whole tree about 7.8 ps later,
which comes back at the capture. We split the difference by reading the same database in our own OpenROAD
sessions and changing one thing at a time (q[3] and q[207] are registers of
u_host_collector.u_repeat_beat):

=============================================================  =========  ============  ======
session                                                        reference  q[130] slack  step
=============================================================  =========  ============  ======
as the finishing stage, both corners, SDC before SPEF          q[100]     +12.48
SDC read again after final.spef, both corners                  q[3]       +1.60         -10.89
one corner (slow) instead of two                               q[207]     +1.24         -0.36
sign-off's SPEF instead of final.spef                          q[5]       +1.13         -0.11
sign-off's sequential Liberty (clock gate conditions removed)  q[5]       +1.13         0.00
=============================================================  =========  ============  ======

The last session reproduces sign-off's setup and hold of every endpoint of its functional SS run to the
hundredth of a ps, and the session before it gives the same figures, so the Liberty copies change nothing
here. Derates and uncertainty come from the same constraint file in both, and both read the same lane
views, which are not on this path. Neither tool credits reconvergence between a reference pin's clock
path and the capture path, although the reference and capture clocks share the tree down to clkbuf_2_0_0
in sign-off's path and down to clkbuf_leaf_65 in the flow's. With the reference fixed at q[100],
sign-off's SPEF alone moves q[130] by only -0.7 ps.

Extraction does matter elsewhere. The router's extraction ignores the cut resistances that sign-off sets
(with sign-off's values set, it gave the same SPEF on all but 8 of 50,410 nets), and sign-off's SPEF has
4.8% less capacitance, 20% more coupling and 0.9% more resistance over all nets. On the long nets from
the spine's raw bus register to lanes 3 and 7 its wire delays are larger, by up to 39 ps on one path. The
worst of these in sign-off, u_raw_bus.q[220] to g_lane[7].u_lane/raw_in_data[220], reads +25.2 ps in the
flow and +7.6 ps in sign-off, and the flow's session reads +7.6 ps too once it takes sign-off's SPEF.

Fix
---

The threshold stage (flow/top_vt_eco.tcl) and the finishing stage (flow/top_finish.tcl) read the
constraints once more after the SPEF, and the SPEF once more after them, as the repair stage already
does. The threshold stage then swaps the registers behind input ports under 5 ps instead of 15 ps. On
lzc_top-15, 5 ps on these budgets takes in all 74 input paths that 15 ps took in on the old reading, and
20 more. In our session this reading gives a worst setup of +1.11 ps against sign-off's +1.13, and the 20
worst sign-off endpoints come within -1.4 to +0.6 ps of sign-off, so the 5 ps of the threshold stage need
no correlation margin on top. The change is not applied to flow/ yet, and no build has run with it.

The extraction gap on the spine-to-lane nets is not closed by this. Those paths keep 7.6 ps in sign-off,
so nothing fails today, but the flow cannot see them within a few ps until it times the top on an
extraction like sign-off's.

Endpoints
---------

The tables are generated by checks/timing_compare.py (``python3 checks/timing_compare.py --work DIR``)
from the routed top of lzc_top-15 (final.def and final.spef) and the reports of lzc_top-signoff-03.
"Flow" reads the top as the finishing stage does, "SDC after SPEF" reads the constraints again after the
parasitics, and each difference is taken against sign-off.

Setup, sign-off at SS against the flow at the slow corner (ps):

===============================================  ================  ========  ======  ==========  ==============  ==========
endpoint                                         startpoint        sign-off  flow    difference  SDC after SPEF  difference
===============================================  ================  ========  ======  ==========  ==============  ==========
u_dispatcher.u_east.g_entry[1].u_entry.q[130]/D  mem_rd_data[130]  +1.13     +12.48  +11.36      +1.60           +0.47
u_dispatcher.u_east.g_entry[0].u_entry.q[146]/D  mem_rd_data[146]  +1.39     +12.88  +11.49      +1.99           +0.60
u_dispatcher.u_east.g_entry[1].u_entry.q[119]/D  mem_rd_data[119]  +1.51     +12.44  +10.94      +1.56           +0.05
u_dispatcher.u_east.g_entry[0].u_entry.q[66]/D   mem_rd_data[66]   +1.60     +12.36  +10.76      +1.47           -0.13
u_dispatcher.u_east.g_entry[1].u_entry.q[273]/D  mem_rd_size[1]    +1.61     +12.77  +11.16      +1.88           +0.27
u_dispatcher.u_east.g_entry[0].u_entry.q[27]/D   mem_rd_data[27]   +1.63     +12.54  +10.91      +1.65           +0.02
u_dispatcher.u_east.g_entry[1].u_entry.q[19]/D   mem_rd_data[19]   +1.84     +12.70  +10.86      +1.81           -0.03
u_dispatcher.u_east.g_entry[1].u_entry.q[120]/D  mem_rd_data[120]  +1.87     +13.22  +11.35      +2.33           +0.46
u_dispatcher.u_east.g_entry[0].u_entry.q[252]/D  mem_rd_data[252]  +1.89     +12.26  +10.37      +1.38           -0.51
u_dispatcher.u_east.g_entry[1].u_entry.q[27]/D   mem_rd_data[27]   +1.99     +13.02  +11.04      +2.13           +0.15
u_dispatcher.u_east.g_entry[0].u_entry.q[278]/D  mem_rd_size[6]    +1.99     +12.98  +10.99      +2.09           +0.10
u_dispatcher.u_east.g_entry[0].u_entry.q[176]/D  mem_rd_data[176]  +2.26     +13.64  +11.38      +2.75           +0.49
u_dispatcher.u_east.g_entry[1].u_entry.q[43]/D   mem_rd_data[43]   +2.35     +13.23  +10.89      +2.35           +0.00
u_dispatcher.u_east.g_entry[0].u_entry.q[228]/D  mem_rd_data[228]  +2.45     +12.73  +10.28      +1.84           -0.61
u_dispatcher.u_east.g_entry[0].u_entry.q[16]/D   mem_rd_data[16]   +2.46     +13.17  +10.71      +2.28           -0.18
u_dispatcher.u_east.g_entry[0].u_entry.q[75]/D   mem_rd_data[75]   +2.47     +12.00  +9.53       +1.11           -1.36
u_dispatcher.u_east.g_entry[1].u_entry.q[132]/D  mem_rd_data[132]  +2.50     +13.22  +10.72      +2.33           -0.17
u_dispatcher.u_east.g_entry[0].u_entry.q[19]/D   mem_rd_data[19]   +2.52     +12.84  +10.32      +1.95           -0.57
u_dispatcher.u_east.g_entry[1].u_entry.q[55]/D   mem_rd_data[55]   +2.54     +13.35  +10.82      +2.47           -0.07
u_dispatcher.u_east.g_entry[1].u_entry.q[98]/D   mem_rd_data[98]   +2.64     +13.82  +11.18      +2.93           +0.30
===============================================  ================  ========  ======  ==========  ==============  ==========

Hold, sign-off at FF against the flow at the fast corner (ps). The worst hold paths are scan paths inside
the east register, which no port budget touches, and the flow reads them 0 to 0.8 ps better:

================================================  ================================================  ========  =====  ==========  ==============  ==========
endpoint                                          startpoint                                        sign-off  flow   difference  SDC after SPEF  difference
================================================  ================================================  ========  =====  ==========  ==============  ==========
u_dispatcher.u_east.g_entry[1].u_entry.q[72]/SI   u_dispatcher.u_east.g_entry[1].u_entry.q[66]/QN   +4.92     +5.54  +0.62       +5.54           +0.62
u_dispatcher.u_east.g_entry[1].u_entry.q[118]/SI  u_dispatcher.u_east.g_entry[0].u_entry.q[116]/QN  +6.12     +6.89  +0.78       +6.89           +0.78
u_dispatcher.u_east.g_entry[1].u_entry.q[127]/SI  u_dispatcher.u_east.g_entry[1].u_entry.q[141]/QN  +6.18     +6.20  +0.02       +6.20           +0.02
u_dispatcher.u_east.g_entry[0].u_entry.q[142]/SI  u_dispatcher.u_east.g_entry[1].u_entry.q[140]/QN  +6.18     +6.63  +0.45       +6.63           +0.45
u_dispatcher.u_east.g_entry[0].u_entry.q[18]/SI   u_dispatcher.u_east.g_entry[1].u_entry.q[20]/QN   +6.42     +7.13  +0.71       +7.13           +0.71
u_dispatcher.u_east.g_entry[0].u_entry.q[256]/SI  u_dispatcher.u_east.g_entry[1].u_entry.q[280]/QN  +6.90     +7.57  +0.67       +7.57           +0.67
u_dispatcher.u_east.g_entry[1].u_entry.q[54]/SI   u_dispatcher.u_east.g_entry[0].u_entry.q[63]/QN   +6.95     +7.35  +0.40       +7.35           +0.40
u_dispatcher.u_east.g_entry[1].u_entry.q[144]/SI  u_dispatcher.u_east.g_entry[0].u_entry.q[145]/QN  +7.15     +7.49  +0.35       +7.49           +0.35
u_dispatcher.u_east.g_entry[1].u_entry.q[115]/SI  u_dispatcher.u_east.g_entry[1].u_entry.q[102]/QN  +7.64     +8.38  +0.73       +8.38           +0.73
u_dispatcher.u_east.g_entry[0].u_entry.q[49]/SI   u_dispatcher.u_east.g_entry[1].u_entry.q[46]/QN   +7.74     +8.14  +0.40       +8.14           +0.40
================================================  ================================================  ========  =====  ==========  ==============  ==========

What was run
------------

Every session read final.def with the kit's and the lane's LEF in OpenROAD 26Q2, with 2 to 4 threads, in
a work folder outside the repository. The session as the finishing stage gave +12.00 ps at
g_entry[0].q[75] and +5.54 ps of hold, against +11.97 and +5.54 in the stage's own log. A run of
checks/timing_compare.py took about 7 minutes. It was seen to fail (exit 1) on a sign-off folder without
the FF report, on a sign-off report with one slack value garbled, on one cut off before its end line, and
on a session output with an unparsed line. No whole sign-off run and no ``signoff --only slack`` run was
made. The sign-off figures are those of lzc_top-signoff-03.

Not checked: the fix in a build of its own, the shift mode (whose budgets have 10 ns clocks), and
lzc_top-13, whose finished database was replaced by lzc_top-15's.
