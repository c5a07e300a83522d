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

The picture is the routed top of lzc_top-29, with the routed lane of lzc_lane-19 as its block (release 1.0).
It was not drawn again from the layouts of make-signoff-04, whose lane and top were laid out anew.

## Status

The base revision and the ECO lane are signed off; the ECO top is not yet. One `make signoff` in a fresh
clone of commit fab1ba0, with an empty build folder, built the lane, the top and both ECOs from synthesis to
GDS (run make-signoff-04, `runs/make-signoff-04.rst`, 2026-12-23 from 01:01 UTC). It gave SIGNOFF PASS for
lzc_lane (28 checks passed), lzc_top (29) and lzc_lane_eco (29), and every own check of both revisions
passed. The ECO top's whole run gave SIGNOFF FAIL (28 passed; failed design and frozen): the design check counted 18 bench runs against a
limit of 12, and the frozen check found the ECO arbiter's 13 new registers outside the configuration's list
of exceptions. Both come from the ECO bench's run list and the sign-off configuration, not from the layout;
commit 0b05ff8 folds the new runs into `test=class_priority` and lists the registers, and a whole run of the
ECO top on it has not been made. Release 1.0 (commit a059494, run make-signoff-03) is the last design signed
off at all four levels; its ECO revision loses host_rd cycles with sparse prefetch reads, which the commits
since mend. Commits after 0b05ff8 change records and documents only.

The RTL was frozen at commit d1e5710 and has since been changed for six defects found in simulation, each
with a bench check that fails before the change and passes after it (`runs/rtl_after_freeze.rst`): the token
ring's refill, so that every well-formed line decodes in at most 12 cycles; the dispatcher's start after a
core reset; the counter snapshot's handshake under a core reset and under an AHB reset; raw_out's four
slots and back-to-back grants with a host collector that uses them; and raw_out's slots taken at word 0,
with the ECO collector's reserve of three finished lines, so that the ECO revision keeps one line every two
cycles with any mix of demand and prefetch reads (`runs/eco2_reserve.rst`). The lane's outline stays as
frozen. The mended RTL was laid out by a new run from synthesis, and both ECOs were applied to the new
routed databases by their scripts, so no ECO script or patch was retired.

Open points:

- The ECO top of commit 0b05ff8 needs its whole sign-off run (`make signoff` resumes at the ECO top).
- Read latency meets its 26 cycles with no margin.
- The sign-off command's mutant proofs tried no survivor for equivalence at the top level (killed for memory,
  exit -9, in the top's run and in the ECO top's); the caught rates pass without them.
- The mutants that survived the benches in make-signoff-04 (listed in `runs/make-signoff-04.rst`) have not
  yet been examined or given a better test.
- Margins are thinner than in release 1.0: lane setup +22.1 ps (was +36.7), ECO lane +11.3 ps (was
  +17.5), and flat timing of the ECO top with its lanes +0.72 ps (was +7.09), inside the ECO lane's
  compressor. The lane change was laid out in the one of eight equivalent forms that kept utilization, the
  ECO 1 limit and non-negative flow slacks (`runs/eco2_reserve.rst`).
- The hand-off views (`make handoff`) and `doc/pins.rst` were not collected again from the layouts of
  make-signoff-04; those in build/handoff of release 1.0 do not describe release 1.1.

`make signoff` runs the four whole runs one at a time (lane, top, ECO lane, ECO top), with the builds and
own checks beside them. Each level's run leaves a verdict file, and an interrupted `make signoff` resumes at
the first level without one. `make handoff` collects the hand-off views of both revisions with a manifest
(`doc/integration.rst`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compress and decompress throughput | at least 35,200 MB/s each | 35,203 and 35,203 MB/s in both revisions; ECO revision also 960 lines in every window of 1,920 cycles with random classes, with every eighth read a prefetch in one lane (40 windows, 3 seeds) and with one read in eight a prefetch at random (40 windows, 3 seeds) | top bench `test=workload`; ECO bench `test=class_priority`, `test=prefetch_lane` and `test=prefetch_random`, in the bench checks of the top and ECO top runs of make-signoff-04 (since 0b05ff8 the long runs are part of `class_priority`, which passes in simulation) |
| Read latency without contention | at most 26 cycles | 26 cycles (no margin), also for the first read after a core reset and for 41-token lines with two short copies in one group | top bench `test=latency` and `test=core_reset`, same runs |
| Lane setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +22.1 ps, +158.8 ps at TT, +213.2 ps at FF (routed and extracted) | make-signoff-04, lane run |
| Lane hold at SS and FF | no negative slack | +22.1 ps at SS, +11.2 ps at TT, +7.1 ps at FF | make-signoff-04, lane run |
| Lane clocks: slew at TT, port-register skew | at most 60 ps, within 30 ps | 30.7 ps, 13.3 ps | make-signoff-04, lane run |
| Lane DRC, LVS, routing | clean | 0 markers in the judged rules, pass, 0 opens, shorts or rule violations | make-signoff-04, lane run |
| Lane static IR drop | at most 1% | 0.24% (1.65 mV) with 3 mW for each SRAM | make-signoff-04, lane run |
| Lane power |  | 37.6 mW at TT on the bench workload, 24.4 mW of it the SRAMs | make-signoff-04, lane run |
| Top setup at SS | no negative slack | +15.1 ps, +91.9 ps at TT, +133.4 ps at FF | make-signoff-04, top run |
| Top hold at SS and FF | no negative slack | +22.8 ps at SS, +13.7 ps at TT, +7.5 ps at FF | make-signoff-04, top run |
| Top slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (electrical 13 of 13), every port buffered | make-signoff-04, top run |
| Top clocks: slew at TT, port registers from the mean | at most 60 ps, within 30 ps | 26.9 ps, 24.9 ps | make-signoff-04, top run |
| Top DRC, LVS, routing | clean | 0 markers in the judged rules, pass, 0 opens, shorts or rule violations | make-signoff-04, top run |
| Top static IR drop | at most 2% | 1.33% (9.32 mV) | make-signoff-04, top run |
| Top power |  | 344.0 mW at TT on the bench workload, each lane counted with its own run's 37.61 mW | make-signoff-04, top run |
| ECO 1 (lane, lazy matching) | at most 2% of cells; same targets | 757 added, none moved or resized (1.85% of 41,016), by the script on the routed lane; SIGNOFF PASS: setup +11.3 ps at SS, hold +7.1 ps at FF, clock slew 30.7 ps, IR drop 0.24%, 37.7 mW | make-signoff-04, ECO lane run; ECO limits in the own checks |
| ECO 2 (top, demand first, with a reserve of finished lines) | at most 2% of cells; same targets | 305 added, none moved or resized (0.63% of 48,128), by the script on the routed top; whole run SIGNOFF FAIL on its bench run count and frozen list only (see Status), with setup +5.6 ps at SS, hold +7.5 ps at FF, clock slew 43.6 ps, port registers 25.3 ps, IR drop 1.36%, 345.4 mW | make-signoff-04, ECO top run; ECO limits in the own checks |
| Flat timing of the top with its eight lanes | no negative slack | base setup +15.06 ps at SS, hold +7.50 ps at FF; ECO setup +0.72 ps (inside the ECO lanes), hold +7.50 ps; both modes | make-signoff-04, own checks (`checks/flat_timing.py`) |
| Lane utilization | 46% | 46.85% (187.056 x 145.260 um, frozen) | make-signoff-04, own checks (`make lane-utilization`) |
| Channels between lanes | at most 12 um | 10.80 um, all six | make-signoff-04, own checks |
| SLVT share | at most 35% of cells | lane 1.15%, top 5.08%; ECO lane 1.22%, top 5.30% | make-signoff-04, own checks (`checks/slvt_share.py`) |
| Lane cells (estimate 26,000) | size parameter WINDOW 32 to 63 | 34,455 synthesized at WINDOW 32, 41,016 placed | make-signoff-04, lane run; runs/lzc_lane-sizing.rst |
| Top cells (estimate 15,000) |  | 16,332 synthesized, lanes as black boxes; 48,128 placed besides taps and fill | make-signoff-04, top run |
| Line and branch coverage | at least 90% | lane 99.50% and 98.17%, top 98.69% and 96.91%, ECO lane 99.80% and 98.42%, ECO top 99.17% and 97.61% | the four runs of make-signoff-04 |
| Mutants caught | 85% of 30, 70% of 20 control | lane 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20, ECO lane 27 and 19, ECO top 29 and 19 | the four runs of make-signoff-04; runs/mutants-01.rst |
| Scan shift through every chain | all flops shift | top 34 chains, the lanes' 32 among them, 71,727 flops (ECO 72,180); lane 4 chains, 8,048 flops (ECO 8,100) | make-signoff-04, own checks (`checks/scan_shift.py`) |
| No unknown control output after reset | none | none (four-state run of the top RTL) | make-signoff-04, own checks (`make top-known-outputs`) |

Every figure that involves the SRAM rests on its typical-only timing view with a 10% derate and on the
specification's 3 mW for each SRAM, so it is an estimate. All figures come from run make-signoff-04, on the
layouts that `make signoff` built from commit fab1ba0 (`runs/make-signoff-04.rst`). Its own checks stand in
for what the sign-off command does not measure (`checks/`). Earlier runs are in `runs/`, with the run table
in `runs/runs.csv`.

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
