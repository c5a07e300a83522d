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

The picture is the routed top of run lzc_top-23, with the routed lane of lzc_lane-15 as its block.

## Status

The RTL is frozen at commit d1e5710 (one later change touched a simulation assertion only, see
`runs/rtl_after_freeze.rst`). The lane is **signed off**: a whole run of the sign-off command on the
routed lane of lzc_lane-15 gives SIGNOFF PASS (run lzc_lane-signoff-02). The top is **not signed off**.

The top's last whole run, lzc_top-signoff-04 on lzc_top-21 (flow of commit 6aac7f1), passes 27 checks and
fails two, each on one item: setup misses by 1.1 ps on one of 19,545 endpoints, a long path that the
flow read at over +8.6 ps, and DRC finds one V0.M1.AUX.3 marker, an M1 piece that the router drew on a
cell pin. The IR drop that failed lzc_top-signoff-03 is now met, 1.35% and 1.38% against 2%, since each
lane has a grid of its own (0.34% at the lanes, `doc/plan.rst`, Top power grid), and the SLVT share fell
from 29.76% to 5.30%, since the repairs up to global routing use no SLVT and the threshold stage gives it
path by path (`runs/lzc_top-19.rst`). The flow now reads the port budgets as sign-off does
(`runs/flow_signoff_timing.rst`). The own checks pass on lzc_top-21 (`runs/lzc_top-signoff-04.rst`).
Both misses led to flow changes: the threshold stage swaps cells on every path under 15 ps, and the
top's detailed routing starts at M2. lzc_top-23, rebuilt from synthesis with that flow (commit d028937),
closes at +10.06 ps setup and +4.27 ps hold in the flow with 1.42% SLVT cells and no router marker.
A partial sign-off run on lzc_top-23 was stopped unfinished, but its fast-corner reports show a hold
miss of 2.5 ps at an input port of the dispatcher, where the flow read at least +4.27 ps. That path's
hold buffers were made SLVT by repairs that judge hold by the flow's view of the fast corner, which is at
least 6.8 ps kinder than sign-off's on this port path (`runs/lzc_top-signoff-04.rst`). Closing the top
needs that view fixed first.
`make signoff` builds both levels from a clean checkout and runs the sign-off command and the own checks
on each. It has not yet run from a fresh clone, so its time on this machine is not measured.

ECO 1 now runs as a script on the routed lane (`make eco1-gds`, `runs/eco1_layout-01.rst`). It adds 741
cells (1.84%) and moves none, and sign-off's equivalence, RTL, structure, frozen, electrical and slack
checks pass on it. ECO 2 (`make eco2-gds`) met its limit on lzc_top-15 (1.85%) but changes 2.31% of the
cells on the new top, 2.36% with the new cells placed again, so it is open. Neither ECO has had a whole
sign-off run, and the ECO top has not been built with the ECO lane.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s | top bench `test=workload`, sign-off bench check of run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin), also at every grant phase of the host collector | top bench `test=latency`, same run |
| Top power | | 341.7 mW at TT on the bench workload, each lane counted with its own 37.7 mW | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +35.8 ps (sign-off, routed and extracted) | run lzc_lane-signoff-02 (lane of lzc_lane-15) |
| Lane hold at SS and FF | no negative slack | +15.6 ps at SS, +7.0 ps at FF | run lzc_lane-signoff-02 |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 24.1 ps, 9.9 ps | run lzc_lane-signoff-02 |
| Lane DRC, LVS, router markers | clean | 0, pass, 0 | run lzc_lane-signoff-02 |
| Lane static IR drop | at most 1% | 0.35% (2.4 mV) with 3 mW for each SRAM | run lzc_lane-signoff-02 |
| Lane power | | 37.7 mW at TT on the bench workload, 24.4 mW of it the SRAMs | run lzc_lane-signoff-02 |
| Top setup at SS | no negative slack | -1.1 ps on 1 of 19,545 endpoints (took_q into the host collector's output register), +88.1 ps at TT, +128.1 ps at FF | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Top hold at SS and FF | no negative slack | +16.1 ps at SS, +9.2 ps at TT, +4.3 ps at FF | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over, every port buffered (electrical PASS 13 of 13) | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Top clocks: slew at TT, port registers from the mean | at most 60 ps, within 30 ps | 28.1 ps, 23.6 ps at SS (sign-off's own bar is 45.45 ps) | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Top DRC, LVS, routing | clean | 1 marker (V0.M1.AUX.3) on 640 windows, pass, 0 opens and shorts | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Top static IR drop | at most 2% | 1.35% on VDD, 1.38% on VSS at the spine's west end, 0.34% at the lanes | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Flat timing of the top with its eight lanes | no negative slack | setup +6.66 ps at SS, hold +5.05 ps at FF, both modes | `checks/flat_timing.py` on lzc_top-21 with the lane of lzc_lane-15 |
| Lane utilization | 46% | 46.60% (187.056 x 145.260 um, frozen) | run lzc_lane-signoff-02, `make lane-utilization` |
| Channels between lanes | at most 12 um | 10.80 um, all six | `checks/lane_utilization.py` on the placed top of lzc_top-21 |
| SLVT share | at most 35% of cells | lane 2.27% (915 of 40,357), top 5.30% (2,619 of 49,396) on lzc_top-21 and 1.42% (696 of 48,861) on lzc_top-23 | `checks/slvt_share.py` on the routed lane of lzc_lane-15 and tops of lzc_top-21 and lzc_top-23 |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,185 synthesized at WINDOW 32 (36,314 at 63) | run lzc_lane-signoff-02, runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,367 synthesized, lanes as black boxes; 48,861 placed besides taps and fill | run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1), lzc_top-23 |
| ECO 1 (lane, lazy matching) cells | at most 2% | 741 added, none moved (1.84% of 40,357), by the script on the routed lane of lzc_lane-15; equivalence, RTL, frozen, electrical and slack pass in sign-off | `checks/eco_limits.py` and sign-off checks of eco1_layout-03, runs/eco1_layout-01.rst |
| ECO 2 (top, demand first) cells | at most 2% | 2.31% (832 added, 309 moved or resized) on lzc_top-21, open; 1.85% on lzc_top-15 | `checks/eco_limits.py` of eco2_layout-02 and eco2_layout-01, runs/eco2_layout-01.rst |
| Line and branch coverage | at least 90% | lane 99.31% and 97.92%, top 98.76% and 97.04% | run lzc_lane-signoff-02, run lzc_top-signoff-04 on lzc_top-21 (commit 6aac7f1) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 26 of 30 and 18 of 20 (no margin), top 29 of 30 and 19 of 20 | runs lzc_lane-signoff-02 and lzc_top-signoff-04, runs/mutants-01.rst |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,336 flops; lane 4 chains, 8,001 flops | `checks/scan_shift.py` on the routed tops of lzc_top-21 and lzc_top-23 with the lane netlist of lzc_lane-15, and on the lane alone |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, with the own checks of lzc_top-21 (runs/lzc_top-signoff-04.rst) |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. The lane's figures come from its whole sign-off
run on the routed lane of lzc_lane-15 (`runs/lzc_top-11.rst`), the top's from its whole sign-off run on
lzc_top-21 (`runs/lzc_top-signoff-04.rst`). The own checks that stand in for what the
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
layouts stage by stage, and `make lane-equiv` proves the placed lane. `make top-grid-estimate` solves the
top's grid with the lanes loaded, as `doc/plan.rst` derives it. `make eco1-gds` and `make eco2-gds` apply
the ECOs to the routed lane and top in patched copies of the sources (build/lzc_lane_eco1 and
build/lzc_top_eco2), and `signoff/lzc_lane_eco.toml` and `signoff/lzc_top_eco.toml` are their sign-off
configurations.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on each, the lane first, with
the own checks beside them, and ends with an error on any miss that `signoff/pending` does not list. The
build needs the sign-off command `signoff` on the PATH.
