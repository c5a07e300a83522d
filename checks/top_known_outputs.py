#!/usr/bin/env python3
"""Run lzc_top's RTL in four states and fail on any control output that is unknown after reset has acted."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="the simulator's command, four states")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files that design.json lists")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="checks/top_known_outputs_tb.sv")
    parser.add_argument("--models", nargs="+", default=["models/fakeram7_64x256.sv"])
    # The RTL instantiates clock gates and the reset synchronizer's select as kit cells.
    cell_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    parser.add_argument("--cells", nargs="+", default=[os.path.join(cell_folder, name) for name in (
        "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")])
    parser.add_argument("--work", default="/tmp/lzc-checks/top_known_outputs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # sources
    try:
        design = json.loads(Path(args.design).read_text())
        sources = [str(Path(args.rtl) / Path(name).name) for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {args.design}: {error}")
        return 1
    missing = [path for path in sources + args.models + args.cells + [args.bench] if not Path(path).exists()]
    if missing:
        print(f"FAIL missing input: {' '.join(missing)}")
        return 1

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cells = [word for path in args.cells for word in ("-v", path)]
    command = shlex.split(args.sim) + sources + args.models + cells + [args.bench, "--top", "top_known_outputs_tb",
                                                                       "--seed", str(args.seed)]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        with open(work / "sim.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL the simulation took more than {args.timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL cannot start the simulator: {error}")
        return 1
    text = (work / "sim.log").read_text()
    if status != 0:
        print(f"FAIL the simulator stopped with {status}, see {work / 'sim.log'}")
        print("\n".join(text.splitlines()[-10:]))
        return 1

    # verdict
    failures = []
    summary = re.search(r"^checked (\d+) core cycles, (\d+) lines written, (\d+) lines returned, (\d+) lines read, "
                        r"core reset released at ([\d.]+) ns", text, re.M)
    if not summary:
        failures.append(f"no summary line in {work / 'sim.log'}")
    elif int(summary.group(4)) == 0:
        failures.append("no line came back on host_rd, so the read path went untested")
    if re.search(r"^watchdog", text, re.M):
        failures.append("the testbench stopped at its watchdog")
    if summary:
        print(f"{summary.group(1)} core cycles, {summary.group(2)} lines written, {summary.group(3)} returned from memory, "
              f"{summary.group(4)} read, core reset released at {summary.group(5)} ns")
    for name, samples, first, last in re.findall(r"^unknown (\S+) in (\d+) samples, first at ([\d.]+) ns, last at ([\d.]+) ns", text, re.M):
        failures.append(f"{name} unknown in {samples} samples, from {first} to {last} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lzc_top four-state run: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
