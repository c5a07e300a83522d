#!/usr/bin/env python3
# Design description of an ECO revision: the project's, with the patched copy's sources and extra bench runs

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--source", required=True, help="patched copy of rtl/ and tb/")
parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run the ECO adds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
source = Path(args.source)


def patched(name):
    if name.split("/")[0] not in ("rtl", "tb"):
        return name
    copy = source / name
    if not copy.is_file():
        raise SystemExit(f"{copy} is missing from the patched copy")
    return str(copy)


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
for run in args.run:
    if run in design["bench"]["plusargs"]:
        raise SystemExit(f"the base bench has the run {run} already")
    design["bench"]["plusargs"].append(run)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"wrote {args.out}: {len(design['files'])} sources, {len(design['bench']['plusargs'])} bench runs")
