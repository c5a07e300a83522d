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

The picture is the routed top of run lzc_top-25, with the routed lane of lzc_lane-15 as its block.

## Status

The RTL is frozen at commit d1e5710 (one later change touched a simulation assertion only, see
`runs/rtl_after_freeze.rst`).

The base revision is **signed off**. `make signoff-base`, run from a fresh clone of commit 7df0ca8 with an
empty build folder, rebuilt the lane and the top from the RTL to GDS and gave SIGNOFF PASS on lzc_lane
(28 checks passed) and on lzc_top (29 checks passed), and every own check passed on the same layouts (run
make-signoff-02, `runs/make-signoff-02.rst`). It took 2 h 40 min: 10 min for the lane's build, 20 min for
the lane's whole run at 8 jobs, with the top's build and the own checks beside it, and 1 h 56 min for the
top's whole run at 12 jobs. The top was built by the flow of lzc_top-25, and its sign-off figures equal those
of that top's earlier run, lzc_top-signoff-06.

The ECO revision is **not signed off**. Built in the same clone on the base's routed databases, ECO 1 adds
741 cells to the lane and moves none (1.84% of 40,357), and ECO 2 adds 169 cells to the top and moves or
resizes none (0.34% of 50,125), with the ECO lane as the top's block. The ECO lane gives SIGNOFF PASS (29
checks passed), and the own checks of the ECO revision pass: flat timing with the eight ECO lanes (+2.51 ps
setup, +8.42 ps hold), scan shift of 8,053 and 71,768 flops, SLVT share 2.97% and 2.60%, and both ECO
limits. The ECO top has no verdict. Both of its whole runs were killed by the kernel for memory, each when
a landing check was run beside it, after lock, size, structure, design, equivalence, bench (16 of 16), RTL,
coverage, gate-level simulation, frozen, placement, grid and mutants had passed.
A partial run after them passed LVS, DRC, power, corners and crossings; IR drop, routing, clocks and the
constraint checks had not reported when it was stopped to land this work.

`make signoff` runs the four whole runs one at a time (lane, top, ECO lane, ECO top), with the builds and
own checks beside them. By the times of make-signoff-02 it needs about five hours on this machine, but it
has not yet run from start to end as one command: in make-signoff-02 the ECO phase stopped on a fault of
the Makefile (mended in commit 9af95ba) and was run as the target's last step by hand. Each level's run
leaves a verdict file, and an interrupted `make signoff` resumes at the first level without one.
`make handoff` collects the hand-off views of both revisions with a manifest (`doc/integration.rst`).
Release 1.0 is not yet marked.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s | top bench `test=workload`, bench check of the top's whole run in make-signoff-02 (commit 7df0ca8) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin), also at every grant phase of the host collector | top bench `test=latency`, same run |
| Top power | | 344.8 mW at TT on the bench workload, each lane counted with its own 37.7 mW | make-signoff-02, top |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +35.8 ps (sign-off, routed and extracted) | make-signoff-02, lane (commit 7df0ca8) |
| Lane hold at SS and FF | no negative slack | +15.6 ps at SS, +7.0 ps at FF | make-signoff-02, lane |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 24.1 ps, 9.9 ps | make-signoff-02, lane |
| Lane DRC, LVS, router markers | clean | 0, pass, 0 | make-signoff-02, lane |
| Lane static IR drop | at most 1% | 0.35% (2.4 mV) with 3 mW for each SRAM | make-signoff-02, lane |
| Lane power | | 37.7 mW at TT on the bench workload, 24.4 mW of it the SRAMs | make-signoff-02, lane |
| Top setup at SS | no negative slack | +2.5 ps (mem_wr_ready into the memory collector's hold_control), +80.2 ps at TT, +119.2 ps at FF | make-signoff-02, top (commit 7df0ca8) |
| Top hold at SS and FF | no negative slack | +24.0 ps at SS, +14.1 ps at TT, +8.4 ps at FF | make-signoff-02, top |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (worst slew 287 ps against 320), every port buffered (electrical PASS 13 of 13) | make-signoff-02, top |
| Top clocks: slew at TT, port registers from the mean | at most 60 ps, within 30 ps | 28.2 ps, 25.8 ps at SS (sign-off's own bar is 45.45 ps) | make-signoff-02, top |
| Top DRC, LVS, routing | clean | 0 markers on 640 windows, pass, 0 opens, shorts and rule markers | make-signoff-02, top |
| Top static IR drop | at most 2% | 1.38% on VDD, 1.38% on VSS, 0.34% at the lanes (own estimate) | make-signoff-02, top; the lanes' share by `make top-grid-estimate` |
| Flat timing of the top with its eight lanes | no negative slack | setup +2.52 ps at SS, hold +8.42 ps at FF, both modes; ECO revision +2.51 and +8.42 ps | own checks of make-signoff-02 (`checks/flat_timing.py`) on both revisions |
| Lane utilization | 46% | 46.60% (187.056 x 145.260 um, frozen) | make-signoff-02, lane, and its own checks (`make lane-utilization`) |
| Channels between lanes | at most 12 um | 10.80 um, all six | own checks of make-signoff-02 (`checks/lane_utilization.py`) |
| SLVT share | at most 35% of cells | lane 2.27% (915 of 40,357), top 2.59% (1,296 of 50,125); ECO lane 2.97%, ECO top 2.60% | own checks of make-signoff-02 (`checks/slvt_share.py`) on both revisions |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,185 synthesized at WINDOW 32 (36,314 at 63) | make-signoff-02, lane; runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,367 synthesized, lanes as black boxes; 50,125 placed besides taps and fill | make-signoff-02, top |
| ECO 1 (lane, lazy matching) cells | at most 2% | 741 added, none moved (1.84% of 40,357), by the script on the routed base lane; whole run SIGNOFF PASS (setup +35.0 ps at SS, hold +6.1 ps at FF, coverage 99.61% and 98.17%, mutants 26 of 30 and 18 of 20) | make-signoff-02, ECO lane, and its own checks (`checks/eco_limits.py`) |
| ECO 2 (top, demand first) cells | at most 2% | 169 added, none moved or resized (0.34% of 50,125), by the script on the routed base top with the ECO lane as its block; no whole run has ended, both were killed for memory; the checks that reported pass (`runs/make-signoff-02.rst`) | make-signoff-02, ECO top, and its own checks (`checks/eco_limits.py`) |
| Line and branch coverage | at least 90% | lane 99.31% and 97.92%, top 98.76% and 97.04% | make-signoff-02, lane and top |
| Mutants caught | 85% of 30, 70% of 20 control | lane 26 of 30 and 18 of 20 (no margin), top 29 of 30 and 19 of 20 | make-signoff-02, lane and top; runs/mutants-01.rst |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,336 flops; lane 4 chains, 8,001 flops; ECO top 71,768 and ECO lane 8,053 flops | own checks of make-signoff-02 (`checks/scan_shift.py`) on both revisions |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, own checks of make-signoff-02 |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. Every figure of the table comes from run
make-signoff-02 (`runs/make-signoff-02.rst`): the whole sign-off runs of each level and the own checks,
which stand in for what the sign-off command does not measure (`checks/`), on the layouts that the run
built from a fresh clone of commit 7df0ca8. Earlier runs are in `runs/`, with the run table in
`runs/runs.csv`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interfaces and registers (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) and the generated pin tables (`pins.rst`) |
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

`make signoff` rebuilds both levels of both revisions to GDS and runs the sign-off command on each, one
whole run at a time in the order lane, top, ECO lane and ECO top, with the own checks beside them, and
ends with an error on any miss that `signoff/pending` does not list. `make signoff-base` stops after the
base revision. The build needs the sign-off command `signoff` on the PATH. `make handoff` collects the
hand-off views of both revisions under build/handoff with a manifest, and `make doc-pins` writes the pin
tables of `doc/pins.rst` again from the routed layouts (`doc/integration.rst`).
