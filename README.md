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
routed lane as its block and is **not signed off**. Its first whole sign-off run to end, lzc_top-signoff-03
on lzc_top-15 (commit 4e04405), passes every check but IR drop, which reads 2.48% on VDD and 2.66% on VSS
against the specification's 2%, at lane 0 (listed in `signoff/pending`). Setup is met by 1.1 ps and hold
by 4.9 ps there, DRC, LVS and routing are clean, and the own flat timing, scan shift and SLVT checks pass
on the same top. The drop sits in the M5 to M6 cuts and the M6 strap through which each lane's current
enters the top's grid. With the M6 and M7 strap pitches halved (lzc_top-16) the drop is met, at 1.42% and
1.52%, but 35.41% of the cells end up SLVT and setup misses in the flow. With only the M7 pitch halved
(lzc_top-17) it is met at 1.78% and 1.97%, and timing in the flow, but 36.74% of the cells end up SLVT.
Neither grid is kept yet (`runs/lzc_top-16.rst`).
Neither functional ECO has been signed off. ECO 2 has been applied as a script to the routed top of
lzc_top-15 (`flow/eco_patch.py`, `flow/eco_apply.tcl`, `make eco2-gds`), where sign-off proves it equal to
the patched RTL, its bench passes, and slack, electrical and frozen checks pass (no whole run yet), see
`runs/eco2_layout-01.rst`. ECO 1 has not been applied to the
routed lane.
`runs/lzc_top-signoff-03.rst` describes the top's run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s | top bench `test=workload`, sign-off bench check of run lzc_top-signoff-03 (commit 4e04405) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin) | top bench `test=latency`, same run |
| Top power | | 341.7 mW at TT on the bench workload, each lane counted with its own 37.7 mW | run lzc_top-signoff-03 on lzc_top-15 |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +35.8 ps (sign-off, routed and extracted) | run lzc_lane-signoff-02 (lane of lzc_lane-15) |
| Lane hold at SS and FF | no negative slack | +15.6 ps at SS, +7.0 ps at FF | run lzc_lane-signoff-02 |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 24.1 ps, 9.9 ps | run lzc_lane-signoff-02 |
| Lane DRC, LVS, router markers | clean | 0, pass, 0 | run lzc_lane-signoff-02 |
| Lane static IR drop | at most 1% | 0.35% (2.4 mV) with 3 mW for each SRAM | run lzc_lane-signoff-02 |
| Lane power | | 37.7 mW at TT on the bench workload, 24.4 mW of it the SRAMs | run lzc_lane-signoff-02 |
| Top setup at SS | no negative slack | +1.1 ps (mem_rd_data[130] into the dispatcher's east register), +86.9 ps at TT, +130.5 ps at FF | run lzc_top-signoff-03 on lzc_top-15 (commit 4e04405) |
| Top hold at SS and FF | no negative slack | +19.0 ps at SS, +11.6 ps at TT, +4.9 ps at FF | run lzc_top-signoff-03 on lzc_top-15 |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over, every port buffered (electrical PASS 13 of 13) | run lzc_top-signoff-03 on lzc_top-15 |
| Top clocks: slew at TT, port registers from the mean | at most 60 ps, within 30 ps | 26.7 ps, 22.5 ps at SS (sign-off's own bar is 45.45 ps) | run lzc_top-signoff-03 on lzc_top-15 |
| Top DRC, LVS, routing | clean | 0 on 640 windows, pass, 0 opens and shorts | run lzc_top-signoff-03 on lzc_top-15 |
| Top static IR drop | at most 2% | 2.48% on VDD, 2.66% on VSS at lane 0 (pending) | run lzc_top-signoff-03 on lzc_top-15 |
| Flat timing of the top with its eight lanes | no negative slack | setup +0.75 ps at SS, hold +5.54 ps at FF, both modes | `checks/flat_timing.py` on lzc_top-15 with the lane of lzc_lane-15 (commit 4e04405) |
| Lane utilization | 46% | 46.60% (187.056 x 145.260 um, frozen) | run lzc_lane-signoff-02, `make lane-utilization` |
| Channels between lanes | at most 12 um | 10.80 um, all six | `checks/lane_utilization.py` on the routed top of lzc_top-13 |
| SLVT share | at most 35% of cells | lane 2.27% (915 of 40,357), top 29.76% (13,464 of 45,236) | `checks/slvt_share.py` on the routed lane of lzc_lane-15 and top of lzc_top-15 |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,185 synthesized at WINDOW 32 (36,314 at 63) | run lzc_lane-signoff-02, runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,375 synthesized, lanes as black boxes; 45,236 placed besides taps and fill | run lzc_top-13 |
| ECO 1 (lane, lazy matching) cells | at most 2% | 492 added (1.44%), RTL patch before freeze | runs/eco1_trial.rst |
| ECO 2 (top, demand first) cells | at most 2% | 538 added and 298 moved or resized, 1.85% of 45,236, by the script on the routed top of lzc_top-15; equivalence to the patched RTL and its bench pass in sign-off | `checks/eco_limits.py` and sign-off checks of run eco2_layout-01, runs/eco2_layout-01.rst |
| Line and branch coverage | at least 90% | lane 99.31% and 97.92%, top 98.76% and 96.25% | CI of commit 115419e (17 of 17 steps passed, 24 minutes, in a fresh clone with an empty HOME) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 26 of 30 and 18 of 20 (no margin), top 27 of 30 and 19 of 20 | runs lzc_lane-signoff-02 and lzc_top-signoff-03 |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,336 flops | `checks/scan_shift.py` on the routed top of lzc_top-15 with the lane netlist of lzc_lane-15 (commit 4e04405); the lane alone last on lzc_lane-14 (commit dbfcab1) |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, CI of commit 115419e |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. The lane's figures come from its whole sign-off
run on the routed lane of lzc_lane-15 (`runs/lzc_top-11.rst`), the top's from its whole sign-off run on
lzc_top-15 (`runs/lzc_top-signoff-03.rst`). The own checks that stand in for what the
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
layouts stage by stage, and `make lane-equiv` proves the placed lane. `make eco2-gds` applies ECO 2 to the routed top
in a patched copy of the sources (build/lzc_top_eco2), and `signoff/lzc_top_eco.toml` is its sign-off
configuration.
