#!/usr/bin/env python3
"""Flat timing of lzc_top with the netlist and parasitics of each lane, in OpenSTA, one session per mode and corner."""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;\s*$")
CONNECTION = re.compile(r"\(\s*(\\\S+|[^\s(){},]+)\s*\)")
CHECKS = ["no_input_delay", "no_output_delay", "multiple_clock", "no_clock", "unconstrained_endpoints", "loops",
          "generated_clocks"]
SCRIPT = Path(__file__).with_suffix(".tcl")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GATED_CELLS = 10

# Drivers that may stay without parasitics, as shell patterns of their pins. None is needed yet.
ALLOWED_UNANNOTATED = []

# core_rst_n can change at any time and has no input delay. The SDC bounds it by set_max_delay instead.
ALLOWED_CHECK_OBJECTS = {"no_input_delay": {"core_rst_n"}}


class CheckError(Exception):
    pass


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def prepare_netlist(source, target):
    """Copy a netlist without its physical cells and with every port's assign folded into the port's net.
    Returns the module name, the physical cells dropped and the renamed nets as {old: port}."""
    text = source.read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{source} holds {len(modules)} modules, expected one")
    ports = {name for _, _, name in PORT.findall(text)}

    # The netlist writer joins a port to an inner net by an assign, which the timer keeps as a second net
    # and the parasitics of that net then miss their pins. The inner net is renamed to the port instead.
    kept = []
    renamed = {}
    dropped = 0
    for line in text.splitlines():
        if line.lstrip().startswith(("FILLER", "TAPCELL", "DECAP")) and PHYSICAL.match(line):
            dropped += 1
            continue
        match = ASSIGN.match(line)
        if match:
            port, net = match.groups()
            if base_name(port) in ports and base_name(net) not in ports and "'" not in net:
                renamed[net] = port
                continue
        kept.append(line)
    declared = {f"wire {net};" for net in renamed} | {f"wire {net} ;" for net in renamed}
    kept = [line for line in kept if line.strip() not in declared]
    body = "\n".join(kept) + "\n"
    if renamed:
        body = CONNECTION.sub(lambda match: f"({renamed[match.group(1)]})" if match.group(1) in renamed else match.group(0), body)
    target.write_text(body)
    return modules[0], dropped, renamed


def spef_name(verilog):
    if verilog.startswith("\\"):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", verilog[1:])
    return verilog


def verilog_name(spef):
    if "\\" in spef:
        return "\\" + re.sub(r"\\(.)", r"\1", spef)
    return spef


def net_at_pin(netlist_text, instance, pin):
    """The net on one pin of an instance, from the netlist text."""
    token = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    match = re.search(r"^\s*\S+\s+" + token + r"\s*\((.*?)\);", netlist_text, re.M | re.S)
    if not match:
        raise CheckError(f"instance {instance} not in the netlist")
    connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", match.group(1)))
    if pin not in connections:
        raise CheckError(f"pin {instance}/{pin} not connected in the netlist")
    return connections[pin]


def prepare_parasitics(source, target, renamed, netlist_text):
    """Copy a SPEF with the nets renamed as in its netlist copy. A net that already bears a port's name
    there is an inner net that the netlist writer named apart; it takes the netlist's name for its driver."""
    if not renamed:
        return source
    lines = source.read_text().splitlines()
    mapped = {}
    nets = {}
    section = None
    current = None
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE")):
            section = None
        if section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                mapped[fields[0]] = (number, fields[1])
            continue
        if line.startswith("*D_NET"):
            reference = line.split()[1]
            name = mapped[reference][1] if reference in mapped else reference
            current = {"reference": reference, "line": number, "ports": [], "drivers": []}
            nets[name] = current
        elif current is not None and line.startswith("*P "):
            current["ports"].append(line.split()[1])
        elif current is not None and line.startswith("*I "):
            fields = line.split()
            if fields[2] == "O":
                current["drivers"].append(fields[1])
        elif line.startswith("*END"):
            current = None

    def resolve(reference):
        return mapped[reference][1] if reference in mapped else reference

    changes = {}
    for old, port in renamed.items():
        old_spef, port_spef = spef_name(old), spef_name(port)
        if old_spef not in nets:
            raise CheckError(f"{source}: no net {old_spef} for port {port}")
        if port_spef not in nets[old_spef]["ports"]:
            raise CheckError(f"{source}: net {old_spef} does not reach port {port_spef}")
        if port_spef in nets:
            displaced = nets[port_spef]
            if not displaced["drivers"]:
                raise CheckError(f"{source}: net {port_spef} has no driver to rename it by")
            reference, pin = displaced["drivers"][0].rsplit(":", 1)
            inner = net_at_pin(netlist_text, verilog_name(resolve(reference)), pin)
            changes[port_spef] = spef_name(inner)
        changes[old_spef] = port_spef

    # With a name map only its lines change, otherwise the net's own block.
    for old, new in changes.items():
        net = nets[old]
        if net["reference"] in mapped:
            number, _ = mapped[net["reference"]]
            lines[number] = f"{net['reference']} {new}"
            continue
        number = net["line"]
        while not lines[number].startswith("*END"):
            lines[number] = re.sub(r"(?<![^\s])" + re.escape(old) + r"(?=[\s:]|$)", lambda _: new, lines[number])
            number += 1
    target.write_text("\n".join(lines) + "\n")
    return target


def sequential_views(corners, folder):
    """Copies of the kit's sequential Liberty with the clock gates' clock to GCLK arcs made unconditional.
    With scan_en held at 1 the timer drops those arcs under their when condition, and every gated register
    goes unclocked in shift mode. Sign-off's timing reads its views with the same lines taken out."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    folder.mkdir(parents=True, exist_ok=True)
    for corner in corners:
        for threshold in ("RVT", "LVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
            lines = (kit / name).read_text().splitlines()
            kept = []
            group = pin = None
            for line in lines:
                header = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
                if header:
                    group = header.group(1)
                    pin = header.group(2).strip() if group == "pin" else pin
                if group == "timing" and pin == "GCLK" and line.strip() == GATE_CONDITION:
                    continue
                kept.append(line)
            if len(lines) - len(kept) != GATED_CELLS:
                raise CheckError(f"{kit / name}: {len(lines) - len(kept)} clock gate conditions, expected {GATED_CELLS}")
            (folder / name).write_text("\n".join(kept) + "\n")
    return folder


def lane_instances(netlist_text, module):
    return [name[1:] if name.startswith("\\") else name
            for name in re.findall(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\S+)\s*\(", netlist_text, re.M)]


def available_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 2**20
    return 0.0


def run_session(args, script, mode, sdc, corner, inputs, work):
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)

    # A session takes about 7 GB, and on a shared machine the kernel ends the largest process when memory
    # runs out, which may be another job. Each session waits for its share first.
    waited = time.time()
    while available_gb() < args.memory:
        if time.time() - waited > args.timeout:
            return mode, corner, "no memory", time.time() - waited, folder / "sta.log"
        time.sleep(30)
    environment = dict(os.environ, TMPDIR="/tmp", THREADS=str(args.threads), CORNER=corner, SDC=str(sdc),
                       LANE_NETLIST=str(inputs["lane_netlist"]), TOP_NETLIST=str(inputs["top_netlist"]),
                       TOP_SPEF=str(inputs["top_spef"] or ""), LANE_SPEF=str(inputs["lane_spef"]),
                       LANES=" ".join(inputs["lanes"]), SEQUENTIAL=str(inputs["sequential"]), REPORTS=str(folder))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    start = time.time()
    with open(folder / "sta.log", "w") as log:
        try:
            status = subprocess.run([args.sta, "-no_init", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return mode, corner, status, time.time() - start, folder / "sta.log"


def judge(mode, corner, status, log_path, lanes):
    """Reads one session's log. Returns its figures and its failures."""
    label = f"{mode} {corner}"
    failures = []
    figures = {"checks": {}, "slack": {}, "unannotated": []}
    if status == "timeout":
        return figures, [f"{label}: the session ran out of time"]
    if status == "no memory":
        return figures, [f"{label}: less than the session's memory stayed free for the whole time-out"]
    try:
        lines = [line[5:].split() for line in log_path.read_text().splitlines() if line.startswith("flat ")]
    except OSError as error:
        return figures, [f"{label}: no log ({error})"]
    lane_kinds = {}
    done = False
    for fields in lines:
        kind = fields[0]
        if kind == "error":
            failures.append(f"{label}: {fields[1]} error: {' '.join(fields[2:])}")
        elif kind == "cells":
            figures["cells"], figures["unbound"] = int(fields[1]), int(fields[3])
        elif kind == "unbound":
            failures.append(f"{label}: {fields[1]} ({fields[2]}) has no cell view")
        elif kind == "lane":
            lane_kinds[fields[1]] = fields[2]
        elif kind == "unannotated":
            figures["unannotated"].append(fields[1])
        elif kind == "annotation":
            figures["missing"], figures["dangling"] = int(fields[2]), int(fields[4])
        elif kind == "check":
            figures["checks"][fields[1]] = int(fields[2])
        elif kind == "object":
            figures.setdefault("objects", {}).setdefault(fields[1], []).append(" ".join(fields[2:]))
        elif kind == "slack":
            if fields[2] == "none":
                figures["slack"][fields[1]] = None
            else:
                values = dict(zip(fields[2::2], fields[3::2]))
                figures["slack"][fields[1]] = {"wns": float(values["wns"]), "tns": float(values["tns"]),
                                               "violations": int(values["violations"]), "end": values["end"],
                                               "start": values["start"]}
        elif kind == "bounded":
            figures.setdefault("bounded", []).append(fields[1])
        elif kind == "reference":
            figures.setdefault("references", []).append(fields[1].replace(",", " at ", 1))
        elif kind == "done":
            done = True
        elif kind != "step":
            failures.append(f"{label}: unparsed line 'flat {' '.join(fields)}'")
    if failures:
        return figures, failures
    if status != 0 or not done:
        return figures, [f"{label}: the session stopped early (exit {status}), see {log_path}"]
    missing_keys = [key for key in ("cells", "missing") if key not in figures]
    missing_keys += [f"check {name}" for name in CHECKS if name not in figures["checks"]]
    missing_keys += [f"slack {name}" for name in ("setup", "hold") if name not in figures["slack"]]
    if missing_keys:
        return figures, [f"{label}: no {', '.join(missing_keys)} in {log_path}"]

    # verdicts
    if figures["unbound"]:
        failures.append(f"{label}: {figures['unbound']} instances have no cell view")
    for lane in lanes:
        if lane_kinds.get(lane) != "netlist":
            failures.append(f"{label}: lane {lane} is not linked to the lane netlist ({lane_kinds.get(lane, 'absent')})")
    unlisted = [pin for pin in figures["unannotated"]
                if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in ALLOWED_UNANNOTATED)]
    if unlisted:
        failures.append(f"{label}: {len(unlisted)} loaded drivers without parasitics, first {unlisted[0]}")
    for name in CHECKS:
        objects = figures.get("objects", {}).get(name, [])
        allowed = [item for item in objects if item in ALLOWED_CHECK_OBJECTS.get(name, ())]
        count = figures["checks"][name] - len(allowed)
        if count:
            first = next((item for item in objects if item not in allowed), "?")
            failures.append(f"{label}: {count} {name.replace('_', ' ')}, first {first}")
    for check in ("setup", "hold"):
        slack = figures["slack"][check]
        if slack is None:
            failures.append(f"{label}: no constrained {check} path")
        elif slack["wns"] < 0:
            failures.append(f"{label}: {check} slack {slack['wns']:.2f} ps, {slack['violations']} endpoints, "
                            f"worst {slack['start']} to {slack['end']}")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/lzc_top/final.v")
    parser.add_argument("--top-spef", default="build/lzc_top/final.spef")
    parser.add_argument("--lane-netlist", default="build/lzc_lane/final.v")
    parser.add_argument("--lane-spef", default="build/lzc_lane/final.spef")
    parser.add_argument("--lane-module", default="lzc_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--mode", nargs="+", default=["func=constraints/lzc_top_func.sdc", "shift=constraints/lzc_top_shift.sdc"],
                        help="NAME=SDC")
    parser.add_argument("--corner", nargs="+", default=["SS", "FF"])
    parser.add_argument("--development", action="store_true",
                        help="time a top netlist that is not the final one, whose figures are then no sign-off figures")
    parser.add_argument("--work", default="/tmp/lzc-checks/flat_timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, each takes about 7 GB")
    parser.add_argument("--memory", type=float, default=10, help="GB of free memory that a session waits for")
    parser.add_argument("--threads", type=int, default=3, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    args = parser.parse_args()
    start = time.time()

    # inputs
    paths = {"top netlist": args.top_netlist, "lane netlist": args.lane_netlist, "lane SPEF": args.lane_spef}
    if args.top_spef or not args.development:
        paths["top SPEF"] = args.top_spef
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        modes.append((name, Path(sdc)))
        paths[f"{name} constraints"] = sdc
    absent = [f"{label} {path or '(none given)'}" for label, path in paths.items() if not path or not Path(path).is_file()]
    if absent:
        for entry in absent:
            print(f"FAIL missing {entry}")
        return 1
    if shutil.which(args.sta) is None:
        print(f"FAIL no {args.sta} on the path")
        return 1
    for label, path in paths.items():
        print(f"{label}: {path}")

    # netlist and parasitics copies that the timer reads as one design
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        lane_module, lane_dropped, lane_renamed = prepare_netlist(Path(args.lane_netlist), work / "lane.v")
        top_module, top_dropped, top_renamed = prepare_netlist(Path(args.top_netlist), work / "top.v")
        if lane_module != args.lane_module or top_module != "lzc_top":
            raise CheckError(f"modules {top_module} and {lane_module}, expected lzc_top and {args.lane_module}")
        top_text = (work / "top.v").read_text()
        lanes = lane_instances(top_text, args.lane_module)
        if len(lanes) != args.lanes:
            raise CheckError(f"{len(lanes)} instances of {args.lane_module} in the top, expected {args.lanes}")
        lane_spef = prepare_parasitics(Path(args.lane_spef), work / "lane.spef", lane_renamed, (work / "lane.v").read_text())
        top_spef = prepare_parasitics(Path(args.top_spef), work / "top.spef", top_renamed, top_text) if args.top_spef else None
        sequential = sequential_views(args.corner, work / "liberty")
    except (CheckError, OSError, KeyError, IndexError) as error:
        print(f"FAIL cannot prepare the inputs: {error}")
        return 1
    print(f"netlists: {top_dropped + lane_dropped} physical cells left out, {len(top_renamed)} top and "
          f"{len(lane_renamed)} lane port nets joined to their ports")
    print(f"lanes: {' '.join(lanes)}")
    inputs = {"top_netlist": work / "top.v", "lane_netlist": work / "lane.v", "top_spef": top_spef, "lane_spef": lane_spef,
              "lanes": lanes, "sequential": sequential}

    # one session per mode and corner, since generated clocks mix corners in one session
    # The timer reads its script line by line as it goes, so each session reads a copy.
    script = work / SCRIPT.name
    shutil.copy(SCRIPT, script)
    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in args.corner]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, script, *session, inputs, work), sessions))

    # verdict per session
    failures = []
    rows = []
    worst = {}
    bounded = {}
    for mode, corner, status, seconds, log_path in results:
        figures, found = judge(mode, corner, status, log_path, lanes)
        failures += found
        for pin in figures.get("bounded", []):
            bounded.setdefault(pin, []).append(f"{mode} {corner}")
        for reference in figures.get("references", []):
            print(f"port budgets {mode} {corner}: {reference}")
        cells = []
        for check in ("setup", "hold"):
            slack = figures["slack"].get(check)
            if slack:
                cells.append(f"{slack['wns']:9.2f} {slack['tns']:11.2f} {slack['violations']:6d}")
                if check not in worst or slack["wns"] < worst[check][0]:
                    worst[check] = (slack["wns"], f"{mode} {corner}")
            else:
                cells.append(f"{'-':>9} {'-':>11} {'-':>6}")
        rows.append(f"{mode:6} {corner:3} {cells[0]}  {cells[1]}  {figures['checks'].get('unconstrained_endpoints', '-'):>6} "
                    f"{figures.get('missing', '-'):>6} {seconds:6.0f}")
    print("mode   cnr  setup WNS   setup TNS  viol.   hold WNS    hold TNS  viol.  uncon. unann.      s")
    for row in rows:
        print(row)
    for mode, corner, _, _, log_path in results:
        print(f"paths {mode} {corner}: {log_path.parent / 'setup.rpt'} {log_path.parent / 'hold.rpt'}")
    for pin, sessions in bounded.items():
        print(f"timed by a delay limit alone: {pin} ({', '.join(sessions)})")

    if args.development:
        failures.append(f"incomplete: development run on {args.top_netlist} with "
                        f"{'parasitics ' + args.top_spef if args.top_spef else 'no parasitics'} for the top; "
                        "these are no sign-off figures")
    for failure in failures:
        print(f"FAIL {failure}")
    summary = ", ".join(f"{check} WNS {value:.2f} ps ({where})" for check, (value, where) in sorted(worst.items(), reverse=True))
    verdict = "fail" if failures else "pass"
    print(f"lzc_top flat timing{' (development, not sign-off)' if args.development else ''}: {summary or 'no slack read'}, "
          f"{len(sessions)} sessions, {time.time() - start:.0f} s, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
