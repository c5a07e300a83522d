# Jostaberry-LZC

Jostaberry-LZC is the inline cache-line compression engine of our CXL memory expander. It sits between the
CXL transaction layer and the DRAM controller, on the controller's 1.1 GHz clock, and compresses each
64-byte line on the way to memory with a small LZ code (literals and copies within the line), storing a
line raw when the code would exceed 48 bytes. On the way back it expands the lines again and flags
malformed ones. Eight copies of one hardened lane partition (`lzc_lane`, four 64x256 SRAMs each) do the
work, and the top level (`lzc_top`) holds the AHB-Lite registers, a dispatcher that broadcasts 256-bit
beats to the lanes, and two 8-to-1 return collectors. Each direction moves one line every two cycles,
35.2 GB/s. The design is built on ASAP7.

![lzc_top routed: eight lanes in two rows around the spine](runs/lzc_top_routed.png)

The picture is the routed top of run lzc_top-15 (lzc_top-13 with 38 registers made SLVT, no wire changed), with the routed lane of lzc_lane-15 as its block.

## Status

The RTL is frozen at commit d1e5710 (one later change touched a simulation assertion only, see
`runs/rtl_after_freeze.rst`). The lane is **signed off**: a whole run of the sign-off command on the
routed lane of lzc_lane-15 gives SIGNOFF PASS (run lzc_lane-signoff-02). The top is routed to GDS with the
routed lane as its block and is **not signed off**. Its second whole sign-off run, on lzc_top-13
(lzc_top-signoff-02), had judged every check but DRC, routing, IR drop, macros, clocks and the constraint
checks when it was stopped after two and a half hours, still in the DRC deck: all passed but slack, which
fails setup at SS by 0.9 ps on two registers behind mem_rd_tag and mem_rd_data (listed in
`signoff/pending`). A scripted ECO stage on the routed database (`flow/top_vt_eco.tcl`, stage 12_vt) gives
the registers behind input ports that keep under 15 ps of setup the SLVT master of their size, with no
wire changed; the top built with it, lzc_top-15, which build/ holds and the picture shows, reads +12.0 ps
of setup and +5.5 ps of hold in the flow. A run of sign-off's slack and electrical checks alone on
lzc_top-15 had written its functional slow-corner reports when the working session ended: setup +1.1 ps
(mem_rd_data[130] into the dispatcher's east register q[130]) and hold +19.0 ps there, with no path
violated; its other corners and its verdict had not come. No whole sign-off run has judged lzc_top-15 yet.
Neither functional ECO has been applied to a routed database yet (both were tried as RTL patches before
freeze). `runs/lzc_top-11.rst` and `runs/lzc_top-signoff-02.rst` describe the runs.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s | top bench `test=workload`, sign-off bench check of run lzc_top-signoff-02 (commit e21d4dc) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin) | top bench `test=latency`, same run |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +35.8 ps (sign-off, routed and extracted) | run lzc_lane-signoff-02 (lane of lzc_lane-15) |
| Lane hold at SS and FF | no negative slack | +15.6 ps at SS, +7.0 ps at FF | run lzc_lane-signoff-02 |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 24.1 ps, 9.9 ps | run lzc_lane-signoff-02 |
| Lane DRC, LVS, router markers | clean | 0, pass, 0 | run lzc_lane-signoff-02 |
| Lane static IR drop | at most 1% | 0.35% (2.4 mV) with 3 mW for each SRAM | run lzc_lane-signoff-02 |
| Lane power | | 37.7 mW at TT on the bench workload, 24.4 mW of it the SRAMs | run lzc_lane-signoff-02 |
| Top setup at SS | no negative slack | -0.9 ps on 2 of 19,545 endpoints, mem_rd_tag[11] and mem_rd_data[116] into the dispatcher's east registers (pending); the flow read +12.3 ps | run lzc_top-signoff-02 on lzc_top-13 (commit e21d4dc) |
| Top hold at SS and FF | no negative slack | +39.0 ps at SS, +22.8 ps at TT, +10.3 ps at FF | run lzc_top-signoff-02 on lzc_top-13 |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over, every port buffered (electrical PASS 13 of 13) | run lzc_top-signoff-02 on lzc_top-13 |
| Top clocks, port registers within 30 ps of the mean | within 30 ps | port registers -24.1 to +21.9 ps from the mean at SS (own clock report); not yet judged by sign-off | flow/top_clocks.tcl on lzc_top-13 |
| Top DRC and LVS | clean | LVS PASS 7 of 7; DRC not reported (still in the deck after two hours) | run lzc_top-signoff-02 on lzc_top-13 |
| Top static IR drop | at most 2% | not yet reported | run lzc_top-signoff-02 on lzc_top-13 |
| Flat timing of the top with its eight lanes | no negative slack | setup -1.76 ps at SS on 9 endpoints (the path of the sign-off miss), hold +8.88 ps at FF (pending) | `checks/flat_timing.py` on lzc_top-13 with the lane of lzc_lane-15 (commit 70b3ade) |
| Lane utilization | 46% | 46.60% (187.056 x 145.260 um, frozen) | run lzc_lane-signoff-02, `make lane-utilization` |
| Channels between lanes | at most 12 um | 10.80 um, all six | `checks/lane_utilization.py` on the routed top of lzc_top-13 |
| SLVT share | at most 35% of cells | lane 2.27% (915 of 40,357), top 29.68% (13,426 of 45,236) | `checks/slvt_share.py` on the routed lane of lzc_lane-15 and top of lzc_top-13 |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,185 synthesized at WINDOW 32 (36,314 at 63) | run lzc_lane-signoff-02, runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,375 synthesized, lanes as black boxes; 45,236 placed besides taps and fill | run lzc_top-13 |
| ECO 1 (lane, lazy matching) cells | at most 2% | 492 added (1.44%), RTL patch before freeze | runs/eco1_trial.rst |
| ECO 2 (top, demand first) cells | at most 2% | 89 added (0.55%), RTL patch before freeze | runs/eco2_trial.rst |
| Line and branch coverage | at least 90% | lane 99.31% and 97.92%, top 98.76% and 96.25% | CI of commit 115419e (17 of 17 steps passed, 24 minutes, in a fresh clone with an empty HOME) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 26 of 30 and 18 of 20 (no margin), top 27 of 30 and 19 of 20 | runs lzc_lane-signoff-02 and lzc_top-signoff-02 |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,336 flops | `checks/scan_shift.py` on the routed top of lzc_top-13 with the lane netlist of lzc_lane-15 (commit 3a8f411); the lane alone last on lzc_lane-14 (commit dbfcab1) |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, CI of commit 115419e |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. The lane's figures come from its whole sign-off
run on the routed lane of lzc_lane-15 (`runs/lzc_top-11.rst`), the top's from its whole sign-off run on
lzc_top-13 as far as it went (`runs/lzc_top-signoff-02.rst`). The own checks that stand in for what the
sign-off command does not measure are in `checks/`, with earlier results in `runs/own_checks-01.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interfaces and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/`, `models/` | RTL, one module per file, and the behavioural model of the SRAM macro |
| `model/`, `tests/` | Python reference model, its tests, the vector generator and the generated vectors |
| `tb/` | lane and top testbenches |
| `constraints/` | SDC of each level in functional and scan-shift mode |
| `flow/`, `Makefile` | layout stages (OpenROAD commands) and the build |
| `tools/` | the tool commands, the synthesis script and the versions of the tools that run each step |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `checks/` | the landing checks and the floorplan and scan target check |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The build needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks of both levels,
the four-state check of the top, the lane flow through placement with an equivalence proof of the placed
netlist against the RTL, the floorplan and scan target check and the scan shift simulation of the placed
lane (each also once on a broken copy of its input, which must fail), and the sign-off command's early
constraint checks of both levels. `make own-checks` runs the project's own checks of what the sign-off
command does not measure (`checks/checks.mk`). `make lane-gds` and `make top-gds` build the
layouts stage by stage, and `make lane-equiv` proves the placed lane.
