# Jostaberry-LZC

Jostaberry-LZC is the inline cache-line compression engine of our CXL memory expander. It sits between the
CXL transaction layer and the DRAM controller, on the controller's 1.1 GHz clock, and compresses each
64-byte line on the way to memory with a small LZ code (literals and copies within the line), storing a
line raw when the code would exceed 48 bytes. On the way back it expands the lines again and flags
malformed ones. Eight copies of one hardened lane partition (`lzc_lane`, four 64x256 SRAMs each) do the
work, and the top level (`lzc_top`) holds the AHB-Lite registers, a dispatcher that broadcasts 256-bit
beats to the lanes, and two 8-to-1 return collectors. Each direction moves one line every two cycles,
35.2 GB/s. The design is built on ASAP7.

![lzc_top placed: eight lanes in two rows around the spine](runs/lzc_top_placed.png)

The picture is the placed top of run lzc_top-05 (lanes as abstracts of the placed lane).

## Status

The design is **not signed off**. The RTL, the testbenches, the constraints of both modes and the layout
flow through placement of both levels are in place, and the lane has been routed with no router
markers (run lzc_lane-14). No whole sign-off run has been made yet, RTL freeze is not declared, the top has no clock
tree or routing yet, and neither ECO has been applied to a routed database (both have been tried as RTL
patches before freeze). Open items are listed in `signoff/pending` and in the table below.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress throughput | at least 35,200 MB/s | 35,203 MB/s | top bench `test=workload` on RTL, commit d8de756 |
| Decompress throughput | at least 35,200 MB/s | 35,203 MB/s | top bench `test=workload` on RTL, commit d8de756 |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin) | top bench `test=latency` on RTL, commit d8de756 |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +27.5 ps routed and extracted by the flow; sign-off's slack group passes (setup +35.8 ps, hold +7.0 ps over its corners) | run lzc_lane-14 (commit 864a41e) |
| Lane hold at SS and FF | no negative slack | +2.6 ps routed and extracted | run lzc_lane-14 |
| Lane clock slew at TT, port-register skew | at most 60 ps, 30 ps | 24.4 ps at the register clock pins (one SRAM clock buffer input at 64.8 ps); sign-off's clocks group passes | run lzc_lane-14 |
| Lane slew, capacitance, fanout | Liberty and SDC limits | sign-off's electrical group passes (worst slew 314 ps of 320) | run lzc_lane-14 |
| Lane router markers | none | 0 | run lzc_lane-14 |
| Top setup at SS | no negative slack | -6.65 ps at placement (mem_rd_ready, mem_wr_valid from core_rst_n) | run lzc_top-06 |
| Top hold | no negative slack | not measured (no clock tree yet) | |
| Lane utilization | 46% | 46.61% routed, 45.07% placed | runs/own_checks-01.rst on lzc_lane-12 |
| Channels between lanes | at most 12 um | 10.80 um | runs/own_checks-01.rst on lzc_top-06 |
| SLVT share | at most 35% of cells | lane 2.3% routed (lzc_lane-14), top 31.79% placed | runs/lzc_lane-14.rst, runs/own_checks-01.rst |
| Static IR drop | 3% (1% lane, 2% top) | not measured | |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,189 synthesized at WINDOW 32 (36,314 at 63) | runs/lzc_lane-sizing.rst, runs/eco1_trial.rst |
| Top cells (estimate 15,000) | | 16,165 synthesized, lanes as black boxes | run eco2_trial-base |
| ECO 1 (lane, lazy matching) cells | at most 2% | 492 added (1.44%), RTL patch before freeze | runs/eco1_trial.rst |
| ECO 2 (top, demand first) cells | at most 2% | 89 added (0.55%), RTL patch before freeze | runs/eco2_trial.rst |
| Line and branch coverage | at least 90% | lane 99.6% and 98.1%, top 99.0% and 96.2% | runs/own_checks-01.rst (commit ecd1973) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 25 of 30 and 18 of 20 (pending), top 27 of 30 and 19 of 20 | sign-off mutants on commit edd0156 (lane), CI run of commit 58f9c5c (top) |
| Scan shift through every chain | all flops shift | lane: 4 chains of 1,996 flops, routed and placed | runs/own_checks-01.rst |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, commit d8de756 |
| DRC, LVS, power, IR drop, equivalence at sign-off | clean | not run | |

Figures at placement and global route rest on estimated parasitics, and every figure that involves the
SRAM rests on its typical-only timing view with a 10% derate, so it is an estimate. The lane's routed
figures come from run lzc_lane-14, which includes the packer change of commit eb802db but not the
collector change of commit d8de756 (top only).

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

It runs the model's tests, the sign-off command's lock, design, bench and mutant checks of both levels,
the four-state check of the top, the lane flow through placement with an equivalence proof of the placed
netlist against the RTL, the floorplan and scan target check and the scan shift simulation of the placed
lane (each also once on a broken copy of its input, which must fail), and the sign-off command's early
constraint checks of both levels. `make own-checks` runs the project's own checks of what the sign-off
command does not measure (`checks/checks.mk`). `make lane-place`, `make top-place` and the
later lane stages build the layouts; `make lane-equiv` proves the placed lane.
