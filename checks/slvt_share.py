#!/usr/bin/env python3
"""Hold the share of SLVT cells in a level's DEF to the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_components(path):
    """Instance names and masters of a DEF's COMPONENTS section, read line by line to keep large DEFs cheap."""
    components = []
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append(match.groups())
    if not ended:
        raise ValueError(f"no complete COMPONENTS section in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="percent of standard cells")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the DEF: {error}")
        return 1

    # standard cells without fill, tap or decap
    counts = {"R": 0, "L": 0, "SL": 0}
    for _, master in components:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"{args.level} from {args.def_file}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
