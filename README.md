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
flow through placement of both levels are in place, and the lane has been taken through its clock tree
and routing once. No whole sign-off run has been made yet, RTL freeze is not declared, and neither ECO has
been applied. Open items are listed in `signoff/pending` and below.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress throughput | at least 35,200 MB/s | 35,203 MB/s | top bench `test=workload` on RTL, commit c1abb05 |
| Decompress throughput | at least 35,200 MB/s | 35,203 MB/s | top bench `test=workload` on RTL, commit c1abb05 |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin) | top bench `test=latency` on RTL, commit c1abb05 |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +11.5 ps at global route (WINDOW 32) | run lzc_lane-11 |
| Lane hold at SS and FF | no negative slack | +10.1 ps at global route; routed only at WINDOW 63 (+5.1 ps) | runs lzc_lane-11, lzc_lane-10 |
| Top setup at SS | no negative slack | -6.65 ps at placement (mem_rd_ready, mem_wr_valid from core_rst_n) | run lzc_top-06 |
| Top hold | no negative slack | not measured (no clock tree yet) | |
| Lane utilization | 46% | 45% at placement (WINDOW 63), 48% routed (WINDOW 63) | runs lzc_lane-09, lzc_lane-10 |
| Channels between lanes | at most 12 um | as drawn by the top floorplan; not measured by the own check yet | run lzc_top-05 |
| SLVT share | at most 35% of cells | 3.6% of lane cells at placement | run lzc_lane-09 |
| Static IR drop | 3% (1% lane, 2% top) | not measured | |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 33,940 synthesized at WINDOW 32 (36,314 at 63) | runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,165 synthesized, lanes as black boxes | `make top-synth`, commit c1abb05 |
| Mutants caught | 85% of 30, 70% of 20 control | lane 24 of 30 (80%) | sign-off mutants on commit c1abb05 |
| DRC, LVS, antennas, power, equivalence at sign-off | clean | not run | |

Figures at placement and global route rest on estimated parasitics, and every figure that involves the
SRAM rests on its typical-only timing view with a 10% derate, so it is an estimate.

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
the lane flow through placement with an equivalence proof of the placed netlist against the RTL, the
floorplan and scan target check (and once on a lane turned the wrong way, which must fail), and the
sign-off command's early constraint checks of both levels. `make lane-place`, `make top-place` and the
later lane stages build the layouts; `make lane-equiv` proves the placed lane.
