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
`runs/rtl_after_freeze.rst`). The lane is **signed off**: a whole run of the sign-off command on the
routed lane of lzc_lane-15 gives SIGNOFF PASS (run lzc_lane-signoff-02). The top is **not signed off**,
because its last whole run ended in SIGNOFF FAIL on a stale entry of the pending list, although every
figure of that run met its limit.

The top of record is lzc_top-25 (flow of commit 5de6679), with the lane of lzc_lane-15 as its block. Its
whole run, lzc_top-signoff-06, passed 28 checks. The slack check failed on one item only: the
pending list still held the row for the top's earlier hold miss, which the run reads when it starts, and
a row under which nothing fails is itself a failure. Its 36 timing items all passed, with setup +2.5 ps
at SS and hold +8.4 ps at FF. The row was removed during the run, and `signoff run --only slack` on the
same top with the corrected list passes, 36 of 36 items (`runs/lzc_top-signoff-06.rst`). The next whole run,
by `make signoff` from a fresh clone, should give the top's SIGNOFF PASS.

Two flow changes closed the top's timing in this session. The flow timed the fast corner's port paths
against the one reference register that both corners share, where sign-off takes the fast corner's own,
and the threshold stage made hold buffers SLVT down to 5 ps of hold. lzc_top-24 fixed both, and its
hold at FF rose from -2.5 to +7.0 ps in sign-off (`runs/lzc_top-19.rst`). Its stopped run
(`runs/lzc_top-signoff-05.rst`) then showed four spine-to-lane paths at up to -4.9 ps that the flow read
at +15 ps. The router's own extraction counts every via at 0 ohm. The repair, threshold and finishing
stages now time the top on OpenROAD's extraction with the platform's via resistances, which agrees with
sign-off within 0.3 ps, and lzc_top-25 closes at +2.45 ps setup and +8.42 ps hold in the flow. The own
checks all pass on lzc_top-25: flat timing with the eight routed lanes (+2.52 ps setup, +8.42 ps hold),
scan shift through all 34 chains, SLVT share, utilization and channels.

The ECO revision is built on lzc_top-25 and is **not signed off**, since neither ECO level has had a
whole run. ECO 1 adds 741 cells to the lane and moves none (1.84%, eco1_layout-04). ECO 2 now adds 169
cells to the top and moves or resizes none (0.34%, eco2_layout-08), with the ECO lane as its block:
every old cell is held and the new cells are sized before any buffer (`runs/eco2_layout-04.rst`).
Sign-off's structure, equivalence, RTL, frozen, electrical and slack checks pass on both ECO levels, and
the bench passes on the ECO top (setup +2.5 ps, hold +8.4 ps on the top, +35.8 and +6.2 ps on the
lane). The own checks pass on the ECO revision: scan shift of the ECO lane (8,053 flops) and of
the ECO top (71,768 flops in 34 chains), flat timing with the eight ECO lanes (+2.51 ps setup, +8.42 ps
hold), SLVT share (lane 2.97%, top 2.60%) and the limits of both ECOs.

`make signoff` runs the four whole runs one at a time (lane, top, ECO lane, ECO top) with the builds and
own checks beside them. A whole run took 2 h 47 min for the top under load (lzc_top-signoff-06) and
about an hour for the lane (lzc_lane-signoff-02), so by our estimate the target needs about eight and a
half hours on this machine, more than a working session. It has not yet run from a fresh clone, and its
time is not measured. Each level's run leaves a verdict file, and
an interrupted `make signoff` resumes at the first level without one. `make handoff` collects the
hand-off views of both revisions with a manifest (`doc/integration.rst`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s | top bench `test=workload`, sign-off bench check of run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin), also at every grant phase of the host collector | top bench `test=latency`, same run |
| Top power | | 344.8 mW at TT on the bench workload, each lane counted with its own 37.7 mW | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +35.8 ps (sign-off, routed and extracted) | run lzc_lane-signoff-02 (lane of lzc_lane-15) |
| Lane hold at SS and FF | no negative slack | +15.6 ps at SS, +7.0 ps at FF | run lzc_lane-signoff-02 |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 24.1 ps, 9.9 ps | run lzc_lane-signoff-02 |
| Lane DRC, LVS, router markers | clean | 0, pass, 0 | run lzc_lane-signoff-02 |
| Lane static IR drop | at most 1% | 0.35% (2.4 mV) with 3 mW for each SRAM | run lzc_lane-signoff-02 |
| Lane power | | 37.7 mW at TT on the bench workload, 24.4 mW of it the SRAMs | run lzc_lane-signoff-02 |
| Top setup at SS | no negative slack | +2.5 ps (mem_wr_ready into the memory collector's hold_control), +80.2 ps at TT, +119.2 ps at FF | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679), and its `--only slack` run with the stale pending row removed |
| Top hold at SS and FF | no negative slack | +24.0 ps at SS, +14.1 ps at TT, +8.4 ps at FF | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (worst slew 287 ps against 320), every port buffered (electrical PASS 13 of 13) | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Top clocks: slew at TT, port registers from the mean | at most 60 ps, within 30 ps | 28.2 ps, 25.8 ps at SS (sign-off's own bar is 45.45 ps) | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Top DRC, LVS, routing | clean | 0 markers on 640 windows, pass, 0 opens, shorts and rule markers | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Top static IR drop | at most 2% | 1.38% on VDD, 1.38% on VSS, 0.34% at the lanes (own estimate) | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679), `make top-grid-estimate` |
| Flat timing of the top with its eight lanes | no negative slack | setup +2.52 ps at SS, hold +8.42 ps at FF, both modes; ECO revision +2.51 and +8.42 ps | `checks/flat_timing.py` on lzc_top-25 with the lane of lzc_lane-15, and on eco2_layout-08 with the lane of eco1_layout-04 |
| Lane utilization | 46% | 46.60% (187.056 x 145.260 um, frozen) | run lzc_lane-signoff-02, `make lane-utilization` |
| Channels between lanes | at most 12 um | 10.80 um, all six | `checks/lane_utilization.py` on the placed top of lzc_top-25 |
| SLVT share | at most 35% of cells | lane 2.27% (915 of 40,357), top 2.59% (1,296 of 50,125); ECO lane 2.97%, ECO top 2.60% | `checks/slvt_share.py` on the routed lane of lzc_lane-15, top of lzc_top-25, eco1_layout-04 and eco2_layout-08 |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,185 synthesized at WINDOW 32 (36,314 at 63) | run lzc_lane-signoff-02, runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) | | 16,367 synthesized, lanes as black boxes; 50,125 placed besides taps and fill | run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| ECO 1 (lane, lazy matching) cells | at most 2% | 741 added, none moved (1.84% of 40,357), by the script on the routed lane of lzc_lane-15; structure, equivalence, RTL, frozen, electrical and slack pass in sign-off | `checks/eco_limits.py` and sign-off checks of eco1_layout-04, runs/eco2_layout-04.rst |
| ECO 2 (top, demand first) cells | at most 2% | 169 added, none moved or resized (0.34% of 50,125), by the script on the routed top of lzc_top-25 with the ECO lane; structure, equivalence, RTL, frozen, electrical, slack and bench pass in sign-off | `checks/eco_limits.py` and sign-off checks of eco2_layout-08, runs/eco2_layout-04.rst |
| Line and branch coverage | at least 90% | lane 99.31% and 97.92%, top 98.76% and 97.04% | run lzc_lane-signoff-02, run lzc_top-signoff-06 on lzc_top-25 (commit 5de6679) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 26 of 30 and 18 of 20 (no margin), top 29 of 30 and 19 of 20 | runs lzc_lane-signoff-02 and lzc_top-signoff-06, runs/mutants-01.rst |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,336 flops; lane 4 chains, 8,001 flops; ECO top 71,768 and ECO lane 8,053 flops | `checks/scan_shift.py` on the routed top of lzc_top-25 with the lane netlist of lzc_lane-15, on the lane alone, and on eco2_layout-08 and eco1_layout-04 |
| No unknown control output after reset | none | none (four-state run of the top RTL) | `make top-known-outputs`, with the own checks of lzc_top-21 (runs/lzc_top-signoff-04.rst) |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. The lane's figures come from its whole sign-off
run on the routed lane of lzc_lane-15 (`runs/lzc_top-11.rst`), the top's from its whole sign-off run on
lzc_top-25 (`runs/lzc_top-signoff-06.rst`). The own checks that stand in for what the
sign-off command does not measure are in `checks/`, with earlier results in `runs/own_checks-01.rst`.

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
