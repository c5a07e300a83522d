#!/usr/bin/env python3
"""Measure the lane's utilization against its target and the channels between lanes at the top."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_targets  # noqa: E402
from slvt_share import read_components  # noqa: E402

EXCLUDED = re.compile(r"^(FILLER|DECAP)")
ROUTED = ["final.def", "10_route.def"]
PLACED = ["7_place.def"]


def pick_def(folder):
    """The newest routed DEF, else the placed one."""
    for stage, names in (("routed", ROUTED), ("placed", PLACED)):
        found = [folder / name for name in names if (folder / name).exists()]
        if found:
            return max(found, key=lambda path: path.stat().st_mtime), stage
    raise FileNotFoundError(f"no routed or placed DEF in {folder}")


def core_area(path):
    """Bounding box of the DEF's rows, in um."""
    dbu = None
    box = None
    with open(path) as handle:
        for line in handle:
            if dbu is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    dbu = int(match.group(1))
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if match:
                x, y, _, across, up, step_x, step_y = match.groups()
                x0, y0 = int(x), int(y)
                x1 = x0 + int(across) * int(step_x)
                y1 = y0 + int(up) * max(int(step_y), 0)
                box = [x0, y0, x1, y1] if box is None else [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            if line.startswith("COMPONENTS"):
                break
    if dbu is None or box is None:
        raise ValueError(f"no UNITS or ROW lines in {path}")
    return box, dbu


def utilization(args, failures):
    folder = Path(args.lane_build)
    if args.lane_def:
        path, stage = Path(args.lane_def), args.stage
    else:
        path, stage = pick_def(folder)
    box, dbu = core_area(path)
    row_height = 0.27
    width = (box[2] - box[0]) / dbu
    height = (box[3] - box[1]) / dbu + row_height
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = floorplan_targets.read_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")))

    # The SRAM LEF declares properties named MACRO before its macro, so its size is read from a MACRO at a
    # line start.
    sram = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                     (platform / f"{floorplan_targets.SRAM}.lef").read_text(), re.S | re.M)
    if not sram:
        raise ValueError("no SRAM size in its LEF")
    sizes[sram.group(1)] = (float(sram.group(2)), float(sram.group(3)))

    # cells, taps and SRAMs, without fill or decap
    area = 0.0
    unknown = set()
    for _, master in read_components(path):
        if EXCLUDED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        area += cell_width * cell_height
    if unknown:
        failures.append(f"no LEF size for {', '.join(sorted(unknown))}")
        return
    percent = 100.0 * area / (width * height)
    print(f"lzc_lane {stage} ({path}): core {width:.3f} x {height:.3f} um, cells, taps and SRAMs {area:.0f} um2")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    verdict = "PASS" if low <= percent <= high else "FAIL"
    print(f"{verdict} lane utilization {percent:.2f}% (target {args.target:g}%, {low:g} to {high:g}%)")
    if verdict == "FAIL":
        failures.append(f"lane utilization {percent:.2f}%")


def channels(args, failures):
    text = Path(args.top_def).read_text()
    layout = floorplan_targets.DefLayout(text)
    settings = floorplan_targets.read_settings(args.top_flow, args.lane_lef)
    misses = []
    floorplan_targets.check_top(layout, settings, misses, [])

    # widths for the record, the verdict is the floorplan check's
    width = float(settings["LANE_WIDTH"])
    middle = (layout.die[1] + layout.die[3]) / 2
    lanes = [c for c in layout.components if c["master"] == "lzc_lane" and c["y"] is not None]
    for row, members in (("north", [c for c in lanes if c["y"] >= middle]), ("south", [c for c in lanes if c["y"] < middle])):
        members.sort(key=lambda c: c["x"])
        gaps = [f"{right['x'] - left['x'] - width:.2f}" for left, right in zip(members, members[1:])]
        print(f"lzc_top {row} row channels from {args.top_def}: {', '.join(gaps) or 'none'} um")
    found = [miss for miss in misses if "channel" in miss or "LANE_WIDTH" in miss or "lanes" in miss]
    for miss in found:
        failures.append(miss)
    print(f"{'FAIL' if found else 'PASS'} channels between lanes (at most 12 um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-build", default="build/lzc_lane")
    parser.add_argument("--lane-def", help="a given lane DEF instead of the newest routed or placed one")
    parser.add_argument("--stage", default="given", help="stage named for --lane-def")
    parser.add_argument("--target", type=float, default=46.0)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either side of the target")
    parser.add_argument("--top-def", default="build/lzc_top/7_place.def")
    parser.add_argument("--top-flow", nargs="+", default=["flow/top_global.tcl", "flow/top_place.tcl"])
    parser.add_argument("--lane-lef", help="the lane's abstract: by default the routed lane's view, else the placed lane's")
    args = parser.parse_args()
    if args.lane_lef is None:
        routed = Path(args.lane_build) / "final" / "lzc_lane.lef"
        args.lane_lef = str(routed if routed.exists() else Path(args.lane_build) / "lzc_lane.lef")

    failures = []
    for measure in (utilization, channels):
        try:
            measure(args, failures)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"cannot measure ({measure.__name__}): {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lane utilization and channels: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
