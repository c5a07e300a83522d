run,date,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,note
lzc_lane-01,2026-12-19,placement,3.00,0.00,11.53,0.097,not routed,13414,,first placement of the lane RTL (46198 cells synthesized)
lzc_lane-02,2026-12-19,equivalence,,,,,,,,not equivalent: RTL edited between synthesis and reference
lzc_lane-03,2026-12-19,placement,13.93,0.00,17.45,0.097,not routed,12718,41314,equivalent to its RTL copy
lzc_lane-04,2026-12-19,placement,-13.13,-34.37,-6.10,0.097,not routed,12801,42017,unit regions down to the port band
lzc_lane-05,2026-12-19,placement,-28.27,-306.41,-6.06,0.097,not routed,,,no setup repair; compressor fan-out trees
lzc_lane-06,2026-12-19,placement,49.45,0.00,-6.15,0.097,not routed,12867,41430,setup repair before legalisation; equivalent
lzc_top-01,2026-12-19,placement,-299.52,-27915.54,-3.10,,not routed,233668,,lanes from lzc_lane-05; no setup repair
lzc_top-02,2026-12-19,placement,-186.12,-1255.62,-4.38,0.099,not routed,232721,37120,lanes from lzc_lane-06; setup repair
lzc_lane-07,2026-12-19,placement,48.14,0.00,-6.35,0.098,not routed,12646,39244,one stitch script for both levels; equivalent
lzc_top-03,2026-12-19,placement,-200.03,-4708.96,23.92,0.099,not routed,229150,35304,top scan chains; edge reset synchronizers fixed at the edges
lzc_lane-08,2026-12-19,placement,49.62,0.00,-6.49,0.098,not routed,12640,39070,slow and fast views written; equivalent
lzc_top-04,2026-12-19,placement,-157.22,-795.52,19.42,0.099,not routed,229139,35708,lanes from lzc_lane-08
lzc_lane-09,2026-12-19,placement,49.52,0.00,-6.65,0.097,not routed,12645,39090,equivalent; lanes for lzc_top-05
lzc_top-05,2026-12-19,placement,-149.72,-581.17,-6.27,0.100,not routed,229373,36634,port registers fixed at the spine edges
lzc_lane-w63,2026-12-20,synthesis,,,,,,11472,36314,WINDOW 63 from commit 415e195; runs/lzc_lane-sizing.rst
lzc_lane-w32,2026-12-20,synthesis,,,,,,11130,33940,WINDOW 32 from commit 415e195; set as the default
lzc_top-06,2026-12-20,placement,-6.65,-13.17,-6.27,0.100,not routed,229406,,core_rst_n trunk on M6-M7 and edge gates fixed; only mem_rd_ready and mem_wr_valid miss (-1.9 ps on M6-M7 values)
lzc_lane-10,2026-12-20,GDS,36.88,0.00,5.12,0,2,13316,,clock tree with SRAMs on an early branch; routed at WINDOW 63; two M4 markers at the SRAM abutments
lzc_lane-11,2026-12-20,detailed route,11.50,0.00,10.07,0,6,,,WINDOW 32 and SRAMs two rows apart; 6 markers (3 M4 shorts at SRAM pin edges); extraction refused the shorts; figures at global route
eco1_trial-base32,2026-12-20,placement,42.64,0.00,-6.28,0.097,not routed,12196,36706,ECO 1 trial base at WINDOW 32; selection loop slack 64.2 ps
eco1_trial-base32-route,2026-12-20,route,20.00,0.00,2.34,,6,12842,43523,base routed to time the loop; six router shorts; extracted with faults passed; loop slack 127.0 ps
eco1_trial-lazy32,2026-12-20,placement,42.58,0.00,-6.32,0.098,not routed,12300,37518,lazy patch at WINDOW 32; 771 cells added (2.27% against 2%); loop slack 102.9 ps
eco1_trial-base63,2026-12-20,placement,31.17,0.00,-6.53,0.098,not routed,12576,39276,ECO 1 trial base at WINDOW 63; loop slack 156.1 ps
eco1_trial-lazy63,2026-12-20,placement,37.87,0.00,-6.04,0.097,not routed,12748,40433,lazy patch at WINDOW 63; 1036 cells added (2.85% against 2%); loop slack 98.2 ps
eco2_trial-base,2026-12-20,synthesis,59.80,0.00,,,,3063,16165,ECO 2 trial base top with lanes as black boxes
eco2_trial-eco2,2026-12-20,synthesis,6.36,0.00,,,,3074,16254,class priority patch; 89 cells added (0.55% against 2%); worst path now the host collector's credit count
eco1_trial-base32-final,2026-12-20,extraction,23.97,0.00,3.43,0.098,0,12606,40083,base at WINDOW 32 from commit 9b83251 routed to time the loop; loop slack 126.6 ps (93.6 ps at placement)
eco1_trial-newbase32,2026-12-20,synthesis,-169.36,-7321.20,,,,11174,34189,base with the lazy packer from commit eb802db; compressor 6144 and packer 2915 cells; worst path token registers to chunk_held before repair
eco1_trial-lazy32-newbase,2026-12-20,synthesis,-126.45,-12348.06,,,,11246,34755,ECO 1 patch on commit eb802db changes the compressor alone; 492 cells added (1.44% against 2%; 771 on the old base)
lzc_lane-12a,2026-12-20,detailed route,1.98,0.00,10.02,0,8,,,SRAMs 96 nm apart and the tree built without the unit regions; 8 M4 markers at the east SRAM pin edge; figures at global route
lzc_lane-12,2026-12-20,GDS,23.97,0.00,3.43,0,0,12606,40079,1.2 um strip at 40% vertical capacity before the SRAM pin edges; clock gates copied; tree skew 16 ps; 2874 hold buffers (7216 in the HEAD flow); sign-off electrical failed on 13 slews and 9 port buffers
lzc_lane-13,2026-12-20,GDS,43.95,0.00,4.48,0,0,12621,40333,buffers at 12 ports that meet logic and 10% slew margin; sign-off still read 353 ps on the scan enable net
lzc_lane-14,2026-12-20,GDS,27.51,0.00,2.57,0,0,12662,40357,RTL with the packer of eb802db; scan controls released for the electrical repairs; repeater on long SRAM clock wires; second router call cleared one short; routed views; runs/lzc_lane-14.rst
lzc_lane-signoff-01,2026-12-20,sign-off,35.83,0.00,7.04,0,0,12662,40357,first whole sign-off of lzc_lane-14: FAIL on the port net names (2d7e1ed) then SIGNOFF PASS with --record (f3f9f33); runs/lzc_lane-signoff-01.rst
lzc_top-07,2026-12-20,GDS,3.00,0.00,10.43,0,0,225585,46567,first routed top on 47cb2ed with the routed lane; own lane abstract for the router; repair stage on extracted wires; SLVT 32.8%; one port register 31.4 ps ahead of the mean; runs/lzc_top-07.rst
lzc_top-08,2026-12-20,GDS,-68.49,-656.39,12.78,0,0,224784,43623,RTL d1e5710; took_q left in the middle of the spine; hold_control and the memory output gate enables behind mem_wr_ready miss; SLVT 32.6%
lzc_top-09,2026-12-20,GDS,-43.51,-1863.99,12.15,0,0,224910,45762,RTL d1e5710; control registers of mem_wr_ready and host_rd_ready fixed at the pins; clock buffers before 127 early port registers; only the memory output gate enables miss; SLVT 32.4%
lzc_top-10,2026-12-20,GDS,-18.60,-221.58,6.89,0,0,224946,46132,lzc_top-09 routes with 91 clock gates delayed in the repair stage; only the memory output gate enables behind mem_wr_ready miss; SLVT 32.4%; port registers within 23.9 ps
lzc_top-signoff-01,2026-12-20,sign-off (partial),-24.50,,29.70,0,,224946,46132,"whole run of lzc_top-10 on 9e5ef04 not ended at 80 min; lvs failed on the flipped lanes' GDS placement (merge fixed in c2ea9ac); setup from sign-off's timing scripts, hold from the flat timing check; runs/lzc_top-signoff-01.rst"
lzc_lane-15,2026-12-20,GDS,27.42,0.00,2.57,0,0,12662,40357,lzc_lane-14 rebuilt from synthesis on the committed flow (second router call in the stage); same figures to global routing; runs/lzc_top-11.rst
lzc_lane-signoff-02,2026-12-20,sign-off,35.75,0.00,7.04,0,0,12662,40357,whole run of lzc_lane-15: SIGNOFF PASS with --record in 59 minutes; runs/lzc_top-11.rst
lzc_top-11,2026-12-20,GDS,-21.28,-110.01,9.24,0,0,,,SLVT clock gates behind input ports; buffers at 34 ports that meet logic; scan enable nets repaired with the case-analysis ports; 285 scan enable pins still at 447 to 727 ps; hold buffers before the dispatcher's east registers cost setup
lzc_top-12,2026-12-20,GDS,-18.50,-478.66,10.17,0,0,,,repair stage in two rounds on extracted wires: slews repaired there with the other nets held; surplus hold buffers taken out; still 113 clock gates delayed
lzc_top-13,2026-12-20,GDS,12.26,0.00,5.22,0,0,225255,45236,only the one gate whose enable needs it delayed; no slew over its limit in either mode; SLVT 29.7%; port registers within 24.1 ps; runs/lzc_top-11.rst
lzc_top-14,2026-12-20,GDS,3.87,0.00,5.54,0,0,225240,,"lzc_top-13's flow with hold buffers taken out down to 25 ps of setup in the repair stage, built from synthesis in a separate folder; setup came out at +3.9 ps, worse than lzc_top-13, so the change was not kept"
lzc_top-15,2026-12-20,GDS,11.97,0.00,5.54,0,0,225255,45236,lzc_top-13 with the threshold stage 12_vt on the routed database: 38 registers behind input ports made SLVT; no wire changed
lzc_top-signoff-03,2026-12-20,sign-off,1.13,0.00,4.92,0,0,225255,45236,whole run of lzc_top-15 on 4e04405 with 12 cores and --record in 2 h 35 min: every check passes but ir (2.48% VDD and 2.66% VSS against 2% at lane 0); runs/lzc_top-signoff-03.rst
lzc_top-16,2026-12-20,GDS,-8.00,-80.36,3.71,0,0,224878,45297,lzc_top-15's flow with M6 and M7 straps at half the pitch (5.4 and 10.8 um): IR drop 1.42% VDD and 1.52% VSS in sign-off's ir check alone; SLVT 35.41% and setup missed in the flow; not kept; runs/lzc_top-16.rst
eco2_layout-01,2026-12-20,GDS,11.34,0.00,5.55,0,0,,45696,"ECO 2 by script on the routed top of lzc_top-15: 538 cells added and 298 moved or resized (1.85%); sign-off equiv and rtl against the patched RTL, bench, frozen, structure, electrical and slack (setup +0.4 ps, hold +4.9 ps) pass; runs/eco2_layout-01.rst"
lzc_top-17,2026-12-20,GDS,9.40,0.00,5.92,0,0,225349,,lzc_top-15's flow with M7 straps at half the pitch (10.8 um): IR drop 1.78% VDD and 1.97% VSS in sign-off's ir check alone; setup and hold met in the flow but SLVT 36.74%; not kept; runs/lzc_top-16.rst
lzc_top-18,2026-12-20,GDS,9.52,0.00,5.92,0,0,,,lzc_top-17 with two more threshold recovery rounds (7 and 4 ps margin) in the repair stage: no cell changed and SLVT 36.49%; not kept; runs/lzc_top-16.rst
eco1_layout-01,2026-12-20,GDS,17.76,0.00,8.18,0,0,12762,41171,ECO 1 by script on the routed lane of lzc_lane-15 with the packer rewired: 1061 cells added (2.63% against 2%; 735 of them the patch); sign-off structure frozen equiv rtl bench electrical and slack pass (setup +27.0 ps on the selection loop at SS; hold +8.8 ps at FF); runs/eco1_layout-01.rst
lzc_top-19,2026-12-21,GDS,4.85,0.00,2.44,0,0,225257,48821,lzc_top-15's flow with a grid of its own over each lane (own estimate 0.34% drop) and port budgets read on extracted wires; SLVT open to every repair: 31.13%; not kept; runs/lzc_top-19.rst
lzc_top-20,2026-12-21,GDS,-2.60,-2.60,3.27,0,0,225484,49191,lzc_top-19 with SLVT kept out of every repair and given by path swaps in the threshold stage: 1.50% SLVT but one path from mem_wr_ready left at -2.6 ps; not kept; runs/lzc_top-19.rst
lzc_top-21,2026-12-21,GDS,8.59,0.00,5.04,0,0,225454,49396,lzc_top-20 with SLVT open to the repair stage's setup repair on extracted wires: 5.30% SLVT; the top of record; runs/lzc_top-19.rst
eco2_layout-02,2026-12-21,GDS,5.68,0.00,5.03,0,0,225526,,"ECO 2 by the unchanged script on the routed top of lzc_top-21: 832 cells added and 309 moved or resized, 2.31% against 2% (FAIL); 514.2 ps short before repair, 618 setup buffers; no sign-off check; runs/eco2_layout-01.rst"
eco1_layout-02,2026-12-21,GDS,27.18,0.00,2.36,0,0,12732,40847,ECO 1 on lzc_lane-15 with the new cells placed again by the placer (old cells locked) and sized before any buffer; new registers sized by their loads; slow nets and hold repaired on the ECO's nets only: 737 cells added (1.83% against 2%); sign-off structure frozen equiv rtl electrical and slack pass (setup +35.8 ps at SS; hold +1.4 ps at FF on the scan hop later_set[23] to prefix_held[92]); runs/eco1_layout-01.rst
eco1_layout-03,2026-12-21,GDS,26.89,0.00,2.36,0,0,12732,40851,eco1_layout-02 with hold repaired on the ECO's nets to an 8 ps margin (4 buffers): 741 cells added (1.84% against 2%); sign-off structure frozen equiv rtl electrical and slack pass (setup +35.8 ps at SS; hold +6.2 ps at FF); runs/eco1_layout-01.rst
eco2_layout-03,2026-12-21,GDS,3.32,0.00,5.10,0,0,,,"eco2_layout-02 with the new cells placed again with every old cell locked (ECO_PLACE=incremental): 144.6 ps short before repair; 490 added and 675 moved or resized, 2.36% against 2% (FAIL); runs/eco2_layout-01.rst"
lzc_top-22,2026-12-21,GDS,14.41,0.00,3.69,0,0,225641,50214,lzc_top-21 with the threshold stage's path swaps at 15 ps and clock-network cells left alone; SLVT 5.28%; superseded by lzc_top-23 before any sign-off check ended; runs/lzc_top-19.rst
lzc_top-23,2026-12-21,GDS,10.06,0.00,4.27,0,0,225453,48861,lzc_top-22 routed from M2 up (no router M1) and rebuilt from synthesis: 0 router markers; SLVT 1.42%; the top of record; runs/lzc_top-19.rst
lzc_top-24,2026-12-21,GDS,5.82,0.00,7.63,0,0,226308,49112,lzc_top-23 with fast-corner hold of port paths against the fast corner's own reference register and a 10 ps hold floor for threshold swaps; rebuilt from the clock tree; SLVT 2.51%; runs/lzc_top-19.rst
eco1_layout-04,2026-12-21,GDS,26.89,0.00,2.36,0,0,12732,40851,eco1_layout-03 rebuilt on the current flow (fast-corner hold references; no far register loads in the lane): the same 741 cells added (1.84%) and a byte-identical DEF; sign-off structure frozen equiv rtl electrical and slack pass (setup +35.8 ps at SS; hold +6.2 ps at FF); runs/eco2_layout-04.rst
eco2_layout-04,2026-12-21,route,-530.38,-7740.21,2.94,,0,,,former ECO stage (new cells at the centres of their neighbours) on lzc_top-24 with the ECO lane's views; stopped before repair; 146 cells added; the credit count's full adder drives its wire at a 309 ps slew and credit[1] misses by 530.4 ps; runs/eco2_layout-04.rst
eco2_layout-05,2026-12-21,route,-121.56,-1122.73,7.11,,0,,,new cells placed again by the placer; stopped before repair; 15 new loads 115 to 155 um from the core reset register take its QN from 86.6 to 281.6 ps and put 47 old endpoints under 0; the arbiter's 13 new cells miss by 121.6 ps into grant_q[7]; runs/eco2_layout-04.rst
eco2_layout-06,2026-12-21,route,-116.16,-396.10,7.19,,0,,,eco2_layout-05 with a buffer by the reset register for its far new loads; stopped before repair; the 47 old endpoints back at their base slack; 147 cells added; runs/eco2_layout-04.rst
eco2_layout-07,2026-12-21,GDS,5.86,0.00,7.63,0,0,226321,49209,ECO 2 on lzc_top-24 with the ECO lane as its block; old cells locked and new cells sized before any buffer (flow/top_eco_repair.tcl): 175 cells added and none moved or resized (0.36% against 2%); ECO paths +13.96 ps setup and +22.37 ps hold in the flow; sign-off structure equiv rtl frozen and electrical pass; slack fails by 4.6 ps at SS on 4 base paths into lanes 7 and 0 as on lzc_top-24; runs/eco2_layout-04.rst
lzc_top-25,2026-12-21,GDS,2.45,0.00,8.42,0,0,226414,50125,lzc_top-24 timed from the repair stage on in OpenROAD's extraction with the platform's via resistances (flow/extract_rc.tcl); rebuilt from the clock tree; SLVT 2.59%; whole run lzc_top-signoff-06; runs/lzc_top-19.rst
eco2_layout-08,2026-12-21,GDS,2.44,0.00,8.42,0,0,,50125,ECO 2 rebuilt by make eco2-gds on lzc_top-25 with the ECO lane of eco1_layout-04: 169 cells added and none moved or resized (0.34% against 2%); the flow's worst paths are the base's own; runs/eco2_layout-04.rst
lzc_top-signoff-06,2026-12-21,signoff,2.52,0.00,8.42,0,0,226414,50125,whole sign-off run of lzc_top-25: SIGNOFF FAIL with 28 checks passed; slack failed only on the stale pending row lzc_top:slack (all 36 timing items pass: setup +2.5 ps at SS and hold +8.4 ps at FF); --only slack with the row removed passes; IR 1.38%; DRC 0; power 344.8 mW; runs/lzc_top-signoff-06.rst
make-signoff-01,2026-12-21,signoff,,,,,,,,"make signoff-base from a fresh clone of 8b8818e: lane SIGNOFF PASS (lane figures as lzc_lane-signoff-02) and the own checks pass; the top run was cut off by a machine shutdown after 23 checks had passed, with no verdict; runs/make-signoff-01.rst"
make-signoff-02,2026-12-21,signoff,2.52,0.00,8.42,0,0,,50125,make signoff-base from a fresh clone of 7df0ca8: SIGNOFF PASS lzc_lane (28 passed) and lzc_top (29 passed) and every own check passes (2 h 40 min); ECO revision in the same clone: SIGNOFF PASS lzc_lane_eco (29 passed) and its own checks pass; both ECO top whole runs killed for memory by a landing check run beside them (no verdict); runs/make-signoff-02.rst
lzc_lane-16,2026-12-22,GDS,19.70,0.00,2.08,0,0,,,lane from synthesis on the token ring's refill (567b6d4); runs/mends-01.rst
lzc_lane-signoff-03,2026-12-22,signoff,,,,,1,,,whole run of lzc_lane-16: SIGNOFF FAIL on drc alone (one V0.M1.AUX.3 marker at a router M1 stub over an OR2x2 pin); runs/mends-01.rst
lzc_lane-17,2026-12-22,GDS,15.97,0.00,3.32,0,0,,,lzc_lane-16 routed again with M2 as the lowest routing layer (2d3fad7); runs/mends-01.rst
lzc_lane-signoff-04,2026-12-22,signoff,,,,,0,,,whole run of lzc_lane-17: SIGNOFF PASS (28 passed); superseded by the raw_out change; runs/mends-01.rst
lzc_top-26,2026-12-22,GDS,12.87,0.00,8.31,0,0,,,top on the reset mends (9ed50c3) with lzc_lane-16; own checks pass (flat timing +14.34 and +8.29 ps); runs/mends-01.rst
lzc_top-27,2026-12-22,GDS,10.41,0.00,9.31,0,0,,,top of 2d3fad7 with lzc_lane-17; own checks passed; its whole run was not started (superseded); runs/mends-01.rst
lzc_lane-18,2026-12-22,GDS,18.42,0.00,9.45,0,0,,,lane on the raw_out change (d7c42f6); the flow sized the outline to 187.488 um; runs/mends-01.rst
lzc_lane-signoff-05,2026-12-22,signoff,,,,,0,,,whole run of lzc_lane-18: SIGNOFF FAIL on goals alone (die area 27235 um2 against 27172); runs/mends-01.rst
lzc_top-28,2026-12-22,GDS,15.00,0.00,9.66,0,0,,,top with lzc_lane-18; superseded by the frozen outline; runs/mends-01.rst
lzc_lane-19,2026-12-22,GDS,26.13,0.00,6.69,0,0,12700,40846,lane of c7c72ee: the frozen outline built again; runs/mends-01.rst
lzc_lane-signoff-06,2026-12-22,signoff,36.73,0.00,6.31,0,0,12700,40846,whole run of lzc_lane-19: SIGNOFF PASS (27 passed; lock not applicable in a worktree without the lock beside); runs/mends-01.rst
lzc_top-29,2026-12-22,GDS,13.79,0.00,8.15,0,0,225121,,top with lzc_lane-19; own checks pass (flat timing +12.92 and +8.16 ps); runs/mends-01.rst
eco1_layout-09,2026-12-22,GDS,6.94,0.00,6.58,0,0,,41304,ECO 1 on lzc_lane-19 after the ECO patch mend (afe0554): 740 cells added and none moved (1.81%); runs/mends-01.rst
eco2_layout-09,2026-12-22,GDS,-22.06,-47.91,8.15,0,0,,,ECO 2 on lzc_top-29 with eco1_layout-09: 253 cells added and none moved (0.51%); setup misses at u_host_collector.offer_q[4] and second_q[4]; runs/mends-01.rst
lzc_top-signoff-07,2026-12-22,signoff,12.92,0.00,8.16,0,0,225121,49793,whole run of lzc_top-29: SIGNOFF PASS (28 passed; lock not applicable in a checkout without the lock beside) in 68 minutes at 12 jobs; runs/mends-01.rst
lzc_lane_eco-signoff-01,2026-12-22,signoff,17.54,0.00,6.97,0,0,,41304,whole run of eco1_layout-09: SIGNOFF PASS (28 passed; lock not applicable in a checkout without the lock beside); runs/mends-01.rst
eco2_layout-10,2026-12-22,GDS,12.66,0.00,8.15,0,0,,,ECO 2 on lzc_top-29 with eco1_layout-09 after commit 5641c2e: 259 cells added and none moved (0.52%); new loads on four old nets moved behind buffers; runs/mends-01.rst
make-signoff-03,2026-12-22,signoff,12.88,0.00,8.16,0,0,,49964,make signoff from a fresh clone of a059494 in 2 h 49 min: SIGNOFF PASS lzc_lane (28 passed) lzc_top (29) lzc_lane_eco (29) and lzc_top_eco (30); every own check passes; figures are the ECO top's (setup +12.88 ps at SS and hold +8.16 ps at FF); runs/make-signoff-03.rst
lane-form-1,2026-12-23,GDS,23.63,0.00,8.43,0,0,,,"trial layout of the lane mend, slot_free and raw_out's start removed (3a75c5b), with ECO 1: ECO 1 909 added (2.24%), ECO lane flow setup -129.95 ps; utilization 46.80%; runs/eco2_reserve.rst"
lane-form-2,2026-12-23,GDS,23.63,0.00,8.43,0,0,,,"trial layout of the lane mend, as form 1 with the feed's start output kept, with ECO 1: ECO 1 909 added (2.24%), ECO lane flow setup -129.95 ps; utilization 46.80%; runs/eco2_reserve.rst"
lane-form-3,2026-12-23,GDS,37.92,0.00,6.97,0,0,,,"trial layout of the lane mend, slot_free a register that is 1 after reset (f110585), with ECO 1: ECO 1 749 added; utilization 47.05%, over the 45 to 47% band; runs/eco2_reserve.rst"
lane-form-4,2026-12-23,GDS,37.92,0.00,6.97,0,0,,,"trial layout of the lane mend, form 3 with the slot open while bit 2 of the count is 0, with ECO 1: ECO 1 749 added; utilization 47.05%; runs/eco2_reserve.rst"
lane-form-5,2026-12-23,GDS,23.63,0.00,8.43,0,0,,,"trial layout of the lane mend, form 3 with slot_free a constant, with ECO 1: ECO 1 909 added (2.24%); utilization 46.80%; runs/eco2_reserve.rst"
lane-form-6,2026-12-23,GDS,15.07,0.00,3.30,0,0,,,"trial layout of the lane mend, form 3 with the slot open while the count is not four (fab1ba0, kept), with ECO 1: ECO 1 757 added, ECO lane flow +0.68 ps setup, +3.25 ps hold; utilization 46.85%; runs/eco2_reserve.rst"
lane-form-7,2026-12-23,GDS,0.07,0.00,5.31,0,0,,,"trial layout of the lane mend, form 3 with the word written while not held, with ECO 1: ECO 1 756 added, ECO lane flow -0.07 ps setup; utilization 46.65%; runs/eco2_reserve.rst"
lane-form-8,2026-12-23,GDS,-10.27,,-0.07,0,0,,,"trial layout of the lane mend, forms 6 and 7 together, with ECO 1: ECO 1 1045 added; utilization 46.75%; runs/eco2_reserve.rst"
make-signoff-04,2026-12-23,signoff,5.60,0.00,7.50,0,0,,48342,"make signoff from a fresh clone of fab1ba0, 01:01 to 04:20: SIGNOFF PASS lzc_lane (28 passed) lzc_top (29) lzc_lane_eco (29); SIGNOFF FAIL lzc_top_eco (28 passed; design: 18 bench runs against 12; frozen: 13 new registers not listed), mended in 0b05ff8 and passing --only design,frozen; every own check passes; figures are the ECO top's; runs/make-signoff-04.rst"
