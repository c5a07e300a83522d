#!/usr/bin/env python3
"""Endpoint slacks of the routed top as the flow reads them, set against those of a sign-off run."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The session reads the routed top as the finishing stage does: both corners, the constraints read before
# the parasitics. It then reads the constraints once more on the extracted wires, as sign-off does, so
# that the budgets of the input and output ports count from the register it would pick.
SESSION = r"""
set root {ROOT}
set build {BUILD}
set lane {LANE}
set out [open {OUT} w]
proc say {args} { puts $::out [join $args \t] }

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $build/lzc_lane.lef
read_def $build/final.def

cd $root
source flow/checks.tcl
source flow/corners.tcl
set_thread_count {THREADS}
read_liberty -corner slow $lane/lzc_lane_slow.lib
read_liberty -corner fast $lane/lzc_lane_fast.lib
set ::clock_tree_built 1

proc read_wires {} {
    read_spef -corner slow $::build/final.spef
    read_spef -corner fast $::build/final.spef
}

proc dump {label} {
    foreach {key pin} [array get ::clock_arrival::chosen] { say reference $label {*}[split $key ,] }
    foreach {side corner} {max slow min fast} {
        foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
            say slack $label $side [format %.4f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
                [get_full_name [get_property $end startpoint]]
        }
    }
}

# as the finishing stage
if {[array exists ::clock_arrival::chosen]} { array unset ::clock_arrival::chosen }
read_constraints {SDC}
read_wires
dump flow

# A later set_load is timed wrongly until the parasitics are read again.
array unset ::clock_arrival::chosen
read_constraints {SDC}
read_wires
dump extracted

say done
close $out
"""

SLACK = re.compile(r"^slack\t(flow|extracted)\t(max|min)\t(-?\d+\.\d+)\t(\S+)\t(\S+)$")
REFERENCE = re.compile(r"^reference\t(flow|extracted)\t(\S+)\t(\S+)$")
SIGNOFF_SLACK = re.compile(r"^slack\t(max|min)\t(\S+(?: \S+)?)\t([01])\t(-?\d+\.\d+)\t(\S+)\t(\S+)$")


class CheckError(Exception):
    pass


def run_session(args, work):
    result = work / "endpoints.tsv"
    script = work / "session.tcl"
    words = {"ROOT": ROOT, "BUILD": args.build.resolve(), "LANE": args.lane.resolve(), "OUT": result,
             "THREADS": args.threads, "SDC": args.sdc}
    text = SESSION
    for key, value in words.items():
        text = text.replace("{" + key + "}", "{" + str(value) + "}" if key != "THREADS" else str(value))
    script.write_text(text)
    result.unlink(missing_ok=True)
    log = work / "session.log"
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CheckError("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the timing session ran over {args.timeout} s, see {log}")
    if status != 0:
        raise CheckError(f"the timing session exited with {status}, see {log}")
    return result


def read_session(path):
    """{label: {side: {pin: (slack, start)}}} and {label: {clock: pin}} from the session's dump."""
    if not path.is_file():
        raise CheckError(f"no session output {path}")
    slacks = {"flow": {"max": {}, "min": {}}, "extracted": {"max": {}, "min": {}}}
    references = {"flow": {}, "extracted": {}}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line == "done":
            done = True
            continue
        match = SLACK.match(line)
        if match:
            label, side, slack, pin, start = match.groups()
            ends = slacks[label][side]
            if pin not in ends or float(slack) < ends[pin][0]:
                ends[pin] = (float(slack), start)
            continue
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)][match.group(2)] = match.group(3)
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
    if not done:
        raise CheckError(f"{path} ends before the session did")
    for label, sides in slacks.items():
        for side, ends in sides.items():
            if not ends:
                raise CheckError(f"{path}: no {side} slacks for the {label} reading")
    return slacks, references


def read_signoff(path, side):
    """{pin: (slack in ps, start)} of one side of sign-off's facts, and its reference pins."""
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    ends = {}
    references = {}
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split("\t", 1)[0]
        if kind == "slack":
            match = SIGNOFF_SLACK.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed slack line: {line[:120]}")
            line_side, role, _, slack, pin, start = match.groups()
            if line_side != side:
                continue
            slack = float(slack) * 1000
            if pin not in ends or slack < ends[pin][0]:
                ends[pin] = (slack, start)
        elif kind == "worst":
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise CheckError(f"{path}:{number}: unparsed worst line: {line[:120]}")
            if fields[1] == side:
                worst = float(fields[2]) * 1000
        elif kind == "nearest":
            fields = line.split("\t")
            if len(fields) != 2 or "," not in fields[1]:
                raise CheckError(f"{path}:{number}: unparsed nearest line: {line[:120]}")
            clock, pin = fields[1].split(",", 1)
            references[clock] = pin
        elif kind == "end":
            ended = True
    if not ended:
        raise CheckError(f"{path} has no end line, so the run that wrote it did not finish")
    if not ends or worst is None:
        raise CheckError(f"{path} holds no {side} slacks")
    if abs(min(slack for slack, _ in ends.values()) - worst) > 0.01:
        raise CheckError(f"{path}: the worst {side} slack {worst:.3f} ps is not the least endpoint slack")
    return ends, references


def signed(value):
    return f"{0.0 if abs(value) < 0.005 else value:+.2f}"


def short(pin):
    return re.sub(r"\$_\w+_", "", pin)


def table(title, signoff, flow, extracted, count):
    worst = sorted(signoff.items(), key=lambda item: (item[1][0], item[0]))[:count]
    rows = []
    for pin, (slack, start) in worst:
        if pin not in flow or pin not in extracted:
            raise CheckError(f"{pin} has a sign-off slack but none in the flow's session")
        rows.append((short(pin), short(start), signed(slack), signed(flow[pin][0]), signed(flow[pin][0] - slack),
                     signed(extracted[pin][0]), signed(extracted[pin][0] - slack)))
    head = ("endpoint", "startpoint", "sign-off", "flow", "difference", "SDC after SPEF", "difference")
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/lzc_top")
    parser.add_argument("--lane", type=Path, default=ROOT / "build/lzc_lane/final")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/lzc_top", help="a sign-off run folder")
    parser.add_argument("--sdc", default="constraints/lzc_top_func.sdc")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--setup", type=int, default=20, help="endpoints in the setup table")
    parser.add_argument("--hold", type=int, default=10, help="endpoints in the hold table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--reuse", action="store_true", help="read the session output in WORK instead of a new session")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    try:
        for path in (args.build / "final.def", args.build / "final.spef", args.build / "lzc_lane.lef",
                     args.lane / "lzc_lane_slow.lib", args.lane / "lzc_lane_fast.lib", ROOT / args.sdc):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        mode = Path(args.sdc).stem.rsplit("_", 1)[-1]
        setup, setup_references = read_signoff(args.signoff / "timing" / mode / "SS" / "sta.tsv", "max")
        hold, _ = read_signoff(args.signoff / "timing" / mode / "FF" / "sta.tsv", "min")
        args.work.mkdir(parents=True, exist_ok=True)
        result = args.work / "endpoints.tsv" if args.reuse else run_session(args, args.work)
        slacks, references = read_session(result)

        lines = [f"sign-off run {args.signoff}, mode {mode}; flow session on {args.build / 'final.def'} with final.spef", ""]
        for clock in sorted(setup_references):
            lines.append(f"reference register of {clock}: sign-off at SS {short(setup_references[clock])}, flow "
                         f"{short(references['flow'].get(clock, 'none'))}, SDC after SPEF "
                         f"{short(references['extracted'].get(clock, 'none'))}")
        lines.append("")
        lines += table("Setup, sign-off at SS against the flow at the slow corner (ps)",
                       setup, slacks["flow"]["max"], slacks["extracted"]["max"], args.setup)
        lines += table("Hold, sign-off at FF against the flow at the fast corner (ps)",
                       hold, slacks["flow"]["min"], slacks["extracted"]["min"], args.hold)
        for label, name in (("flow", "flow"), ("extracted", "SDC after SPEF")):
            for side, check in (("max", "setup"), ("min", "hold")):
                pin, (slack, _) = min(slacks[label][side].items(), key=lambda item: item[1][0])
                lines.append(f"worst {check}, {name}: {slack:+.2f} ps at {short(pin)}")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
