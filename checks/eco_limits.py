#!/usr/bin/env python3
"""Cells that an ECO adds, removes, moves or resizes, against its base, from the two DEF files."""

import argparse
import re
import sys
import time
from pathlib import Path

# Fill, taps and decap are left out. The ECO round removes fill and decap and puts them back around the
# change, so their counts follow the refill and not the edit, and taps stay where the floorplan put them.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """{name: (master, x, y, orientation)} of a DEF's COMPONENTS section; location None if unplaced."""
    components = {}
    declared = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)[:-1].strip()
            statement = []
            match = COMPONENT.match(text)
            if not match:
                raise ValueError(f"{path}: unparsed component '{text[:80]}'")
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            components[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed \
                else (master, None, None, None)
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not inside or statement:
        raise ValueError(f"{path}: the COMPONENTS section does not end")
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def kind(master):
    if PHYSICAL.match(master):
        return "physical"
    if STANDARD.search(master):
        return "standard"
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base database")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO database")
    parser.add_argument("--limit", type=float, default=2.0, help="added and moved cells, percent of the base's")
    parser.add_argument("--list", type=int, default=10, help="changed cells to name in each group")
    args = parser.parse_args()
    start = time.time()

    for label, path in (("base", args.base), ("ECO", args.eco)):
        if not path or not Path(path).is_file():
            print(f"FAIL missing {label} DEF {path or '(none given)'}")
            return 1
    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the DEF: {error}")
        return 1
    print(f"base {args.base}: {len(base)} components")
    print(f"ECO  {args.eco}: {len(eco)} components")

    # standard cells by name; a master change is a resize
    groups = {"added": [], "removed": [], "relocated": [], "reoriented": [], "resized": []}
    macros = []
    unplaced = []
    for name, (master, x, y, orientation) in eco.items():
        if kind(master) == "physical":
            continue
        if x is None:
            unplaced.append(name)
        if kind(master) == "macro" or (name in base and kind(base[name][0]) == "macro"):
            if base.get(name) != eco[name]:
                macros.append(name)
            continue
        if name not in base or kind(base[name][0]) == "physical":
            groups["added"].append(name)
            continue
        old_master, old_x, old_y, old_orientation = base[name]
        if master != old_master:
            groups["resized"].append(name)
        elif (x, y) != (old_x, old_y):
            groups["relocated"].append(name)
        elif orientation != old_orientation:
            groups["reoriented"].append(name)
    for name, (master, *_) in base.items():
        if name not in eco and kind(master) == "standard":
            groups["removed"].append(name)
        elif name not in eco and kind(master) == "macro":
            macros.append(name)

    # counts against the limit
    cells = sum(1 for master, *_ in base.values() if kind(master) == "standard")
    physical = sum(1 for master, *_ in base.values() if kind(master) == "physical")
    moved = len(groups["relocated"]) + len(groups["reoriented"]) + len(groups["resized"])
    counted = len(groups["added"]) + moved
    allowed = int(cells * args.limit / 100)
    share = 100.0 * counted / cells if cells else float("inf")
    print(f"standard cells in the base: {cells} (fill, taps and decap left out: {physical})")
    for group, names in groups.items():
        shown = " ".join(sorted(names)[:args.list])
        print(f"{group:10} {len(names):7d}  {shown}{' ...' if len(names) > args.list else ''}")
    print(f"added and moved: {counted} of {cells}, {share:.2f}% against {args.limit:g}% ({allowed} cells)")

    failures = []
    if not cells:
        failures.append("the base has no standard cell")
    if unplaced:
        failures.append(f"{len(unplaced)} cells of the ECO are unplaced, first {sorted(unplaced)[0]}")
    if macros:
        print(f"macros changed: {len(macros)}, {' '.join(sorted(macros)[:args.list])}")
    if counted > allowed:
        failures.append(f"ECO changes {counted} cells ({len(groups['added'])} added, {moved} moved or resized), "
                        f"{share:.2f}% of {cells}, over {args.limit:g}% ({allowed})")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"ECO limits: {len(groups['added'])} added, {moved} moved or resized, {len(groups['removed'])} removed, "
          f"{share:.2f}% of {cells} cells against {args.limit:g}%, {time.time() - start:.0f} s, "
          f"{'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
