#!/usr/bin/env python3
# Hand-off list of the cells that an ECO adds, moves, resizes or removes, from the base and ECO DEF files

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from eco_limits import kind, read_components  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the base database")
parser.add_argument("--eco", required=True, help="routed DEF of the ECO database")
parser.add_argument("--out", required=True, help="CSV file to write")
args = parser.parse_args()

try:
    base = read_components(args.base)
    eco = read_components(args.eco)
except (OSError, ValueError) as error:
    sys.exit(f"eco_cells: {error}")
units = 1000.0


def place(entry):
    master, x, y, orientation = entry
    return ("", "", "") if x is None else (f"{x / units:.3f}", f"{y / units:.3f}", orientation)


# Fill, taps and decap are left out, as in the ECO limits check.
rows = []
for name, entry in eco.items():
    if kind(entry[0]) == "physical":
        continue
    old = base.get(name)
    if old is None or kind(old[0]) == "physical":
        change = "added"
    elif old[0] != entry[0]:
        change = "resized"
    elif old[1:3] != entry[1:3]:
        change = "moved"
    elif old[3] != entry[3]:
        change = "turned"
    else:
        continue
    rows.append((change, name, entry[0], "" if change == "added" else old[0], *place(entry),
                 *(("", "", "") if change == "added" else place(old))))
for name, old in base.items():
    if name not in eco and kind(old[0]) != "physical":
        rows.append(("removed", name, "", old[0], "", "", "", *place(old)))

order = {"added": 0, "resized": 1, "moved": 2, "turned": 3, "removed": 4}
rows.sort(key=lambda row: (order[row[0]], row[1]))
with open(args.out, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["change", "instance", "master", "base master", "x um", "y um", "orientation",
                     "base x um", "base y um", "base orientation"])
    writer.writerows(rows)
counts = {change: sum(row[0] == change for row in rows) for change in order}
print(f"wrote {args.out}: " + ", ".join(f"{count} {change}" for change, count in counts.items()))
