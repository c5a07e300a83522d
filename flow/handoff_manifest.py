#!/usr/bin/env python3
# Manifest of the hand-off views, with their hashes, the source commit and each level's sign-off run

import argparse
import csv
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("lzc_lane", "lzc_top")
REVISIONS = {"base": "", "eco": "_eco"}
FIELDS = ["revision", "level", "kind", "corner", "mode", "path", "bytes", "sha256", "commit", "dirty",
          "signoff_log", "signoff_run", "signoff_verdict", "signoff_log_time"]


def views(level):
    yield "gds", "", "", f"{level}.gds"
    yield "lef", "", "", f"{level}.lef"
    for corner in ("slow", "typical", "fast"):
        yield "liberty", corner, "func", f"{level}_{corner}.lib"
    yield "netlist", "", "", f"{level}.v"
    yield "spef", "", "", f"{level}.spef"
    for mode in ("func", "shift"):
        yield "sdc", "", mode, f"{level}_{mode}.sdc"


def sha256(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(Path(__file__).resolve().parent.parent), *words],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# The first line of a sign-off log names the tool and the design, and the last verdict line the result.
def signoff_run(log, name):
    if not log.is_file():
        return {"signoff_log": "", "signoff_run": "no sign-off run", "signoff_verdict": "", "signoff_log_time": ""}
    lines = log.read_text(errors="replace").splitlines()
    if lines and f": {name} (" not in lines[0]:
        sys.exit(f"handoff_manifest: {log} is the log of another design: {lines[0].strip()}")
    verdicts = [line for line in lines if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
    stamp = datetime.datetime.fromtimestamp(log.stat().st_mtime, datetime.timezone.utc)
    return {
        "signoff_log": str(log),
        "signoff_run": lines[0].strip() if lines else "empty log",
        "signoff_verdict": verdicts[-1].strip() if verdicts else "no verdict in the log, the run did not end",
        "signoff_log_time": stamp.strftime("%Y-%m-%d %H:%M:%S UTC"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder with base/ and eco/")
    parser.add_argument("--signoff-runs", required=True, help="folder of the sign-off logs, one per configuration")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    commit = git("rev-parse", "HEAD").strip()
    dirty = "yes" if git("status", "--porcelain").strip() else "no"

    rows = []
    missing = []
    for revision, suffix in REVISIONS.items():
        for level in LEVELS:
            run = signoff_run(Path(args.signoff_runs) / f"{level}{suffix}.log", f"{level}{suffix}")
            for kind, corner, mode, name in views(level):
                path = handoff / revision / level / name
                if not path.is_file() or path.stat().st_size == 0:
                    missing.append(path.relative_to(handoff))
                    continue
                rows.append({"revision": revision, "level": level, "kind": kind, "corner": corner, "mode": mode,
                             "path": str(path.relative_to(handoff)), "bytes": path.stat().st_size,
                             "sha256": sha256(path), "commit": commit, "dirty": dirty, **run})
    if missing:
        for path in missing:
            print(f"handoff_manifest: missing: {path}", file=sys.stderr)
        sys.exit(f"handoff_manifest: {len(missing)} views are missing or empty, no manifest written")

    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    runs = {(row["revision"], row["level"]): row["signoff_verdict"] or row["signoff_run"] for row in rows}
    print(f"wrote {args.out}: {len(rows)} views of commit {commit[:12]}{' (dirty tree)' if dirty == 'yes' else ''}")
    for (revision, level), verdict in runs.items():
        print(f"  {revision} {level}: {verdict}")


if __name__ == "__main__":
    main()
