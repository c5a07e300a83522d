#!/usr/bin/env python3
"""Shift a pattern and its complement through every scan chain of a lane netlist in Verilator."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
STAGES = ["final.v", "7_place.v"]
EXTRA_BITS = 64


class Netlist:
    def __init__(self, text):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement[:80]}")
                target, source = match.groups()
                self.assigns.setdefault(source, []).append(target)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, name, body = match.groups()
            self.masters[name] = master
            connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S))
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def next_stops(self, net):
        """Scan inputs and scan outputs that a net reaches through repeaters, with the inversions on the way."""
        stops = []
        frontier = [(net, 0)]
        visited = set()
        for _ in range(16):
            following = []
            for current, inverted in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for target in self.assigns.get(current, []):
                    match = re.match(r"scan_out\[(\d+)\]$", target)
                    if match:
                        stops.append(("out", int(match.group(1)), inverted))
                    else:
                        following.append((target, inverted))
                for instance, pin in self.loads.get(current, []):
                    master = self.masters[instance]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        stops.append(("flop", instance, inverted))
                    elif pin == "A" and REPEATER.match(master) and "Y" in self.pins[instance]:
                        flip = 1 if INVERTER.match(master) else 0
                        following.append((self.pins[instance]["Y"], inverted ^ flip))
            frontier = following
        return stops

    def trace(self, port):
        """Follow one chain from its scan input. Returns the flops in order, the scan output reached and
        the number of inversions, or raises ValueError where the chain forks or ends."""
        flops = []
        inversions = 0
        net = port
        seen = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                raise ValueError(f"{port}: {len(stops)} scan inputs or outputs follow {where}")
            kind, target, inverted = stops[0]
            inversions += inverted
            if kind == "out":
                return flops, target, inversions
            if target in seen:
                raise ValueError(f"{port}: chain loops at {target}")
            seen.add(target)
            flops.append(target)
            inversions += 1
            net = self.pins[target].get("QN")
            if net is None:
                raise ValueError(f"{port}: {target} has no QN connection")


def pick_netlist(folder):
    found = [folder / name for name in STAGES if (folder / name).exists()]
    if not found:
        raise FileNotFoundError(f"no netlist of {', '.join(STAGES)} in {folder}")
    return max(found, key=lambda path: path.stat().st_mtime)


def write_bench(path, chains, module, seed):
    generator = random.Random(seed)
    longest = max(length for length, _ in chains)
    half = longest + EXTRA_BITS
    cycles = 2 * half
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 0;", f"  logic [{len(chains) - 1}:0] scan_in = '0;",
             f"  wire [{len(chains) - 1}:0] scan_out;"]

    # shift stimulus and expected output per chain
    for index, (length, inversions) in enumerate(chains):
        first = [generator.getrandbits(1) for _ in range(half)]
        applied = first + [1 - bit for bit in first]
        expected = [applied[cycle - length + 1] ^ (inversions & 1) if cycle >= length - 1 else 0 for cycle in range(cycles)]
        lines.append(f"  localparam bit [{cycles - 1}:0] APPLIED_{index} = {cycles}'b{''.join(str(bit) for bit in reversed(applied))};")
        lines.append(f"  localparam bit [{cycles - 1}:0] EXPECTED_{index} = {cycles}'b{''.join(str(bit) for bit in reversed(expected))};")
        lines.append(f"  integer checked_{index} = 0;")
        lines.append(f"  integer missed_{index} = 0;")

    # the lane in shift mode, functional inputs at zero
    lines.append(f"  {module} dut (")
    lines.append("    .core_clk(clock), .rst_n(1'b1), .scan_en(1'b1), .scan_mode(1'b1),")
    lines.append("    .scan_in(scan_in), .scan_out(scan_out),")
    lines.append("    .compress_enable(1'b0), .raw_in_valid(1'b0), .raw_in_data('0), .raw_in_last(1'b0), .raw_in_tag('0),")
    lines.append("    .packed_out_grant(1'b0), .packed_in_valid(1'b0), .packed_in_data('0), .packed_in_last(1'b0),")
    lines.append("    .packed_in_tag('0), .packed_in_class(1'b0), .packed_in_size('0), .raw_out_grant(1'b0),")
    lines.append("    .raw_in_ready(), .packed_out_offer(), .packed_out_valid(), .packed_out_data(), .packed_out_last(),")
    lines.append("    .packed_out_tag(), .packed_out_size(), .packed_in_ready(), .raw_out_offer(), .raw_out_offer_class(),")
    lines.append("    .raw_out_valid(), .raw_out_data(), .raw_out_last(), .raw_out_tag(), .raw_out_class(), .raw_out_error());")

    # 10 ns shift clock, inputs change at the falling edge
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index in range(len(chains)):
        lines.append(f"      scan_in[{index}] = APPLIED_{index}[cycle];")
    lines.append("      #5 clock = 1;")
    lines.append("      #4;")
    for index, (length, _) in enumerate(chains):
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        checked_{index} = checked_{index} + 1;")
        lines.append(f"        if (scan_out[{index}] !== EXPECTED_{index}[cycle]) missed_{index} = missed_{index} + 1;")
        lines.append("      end")
    lines.append("      #1 clock = 0;")
    lines.append("    end")
    for index, (length, inversions) in enumerate(chains):
        lines.append(f'    $display("chain {index}: length {length}, inversions {inversions}, %0d of %0d bits missed", missed_{index}, checked_{index});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="lane netlist (default: the newest of final.v and 7_place.v in --build)")
    parser.add_argument("--build", default="build/lzc_lane")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--own-models", nargs="+", default=["checks/asap7_sequential_models.v", "models/fakeram7_64x256.sv"])
    parser.add_argument("--work", default="/tmp/lzc-checks/scan_shift")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and again for the run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # netlist copy without physical cells, every threshold mapped to the RVT model
    try:
        netlist_path = Path(args.netlist) if args.netlist else pick_netlist(Path(args.build))
        text = netlist_path.read_text()
    except OSError as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    print(f"netlist {netlist_path}")
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        print("FAIL no module in the netlist")
        return 1
    text = "\n".join(line for line in text.splitlines() if not PHYSICAL.match(line))
    text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)

    # chains from the netlist's connections
    try:
        netlist = Netlist(text)
    except ValueError as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    flops = netlist.scan_flops()
    chains = []
    failures = []
    on_chain = set()
    for index in range(args.chains):
        try:
            members, output, inversions = netlist.trace(f"scan_in[{index}]")
        except ValueError as error:
            failures.append(f"chain {index} does not trace: {error}")
            continue
        if output != index:
            failures.append(f"scan_in[{index}] reaches scan_out[{output}]")
        if not members:
            failures.append(f"chain {index} holds no flop")
            continue
        on_chain.update(members)
        chains.append((len(members), inversions))
        print(f"chain {index}: {len(members)} flops, {inversions} inversions, scan_out[{output}] {'inverted' if inversions & 1 else 'true'}")
    if len(on_chain) != len(flops):
        failures.append(f"the chains hold {len(on_chain)} of {len(flops)} scan flops")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # build and run
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "netlist.v").write_text(text)
    write_bench(work / "scan_shift_tb.sv", chains, module.group(1), args.seed)
    kit = sorted(str(path) for path in Path(args.models).glob("*.v") if "_SEQ_" not in path.name)
    if not kit:
        print(f"FAIL no cell models in {args.models}")
        return 1
    command = [args.verilator, "--binary", "--timing", "-j", str(args.jobs), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift",
               str(work / "scan_shift_tb.sv"), str(work / "netlist.v")] + args.own_models + kit
    start = time.time()
    try:
        status = run(command, work / "build.log", args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL the build took more than {args.timeout} s")
        return 1
    built = time.time() - start
    if status != 0:
        print(f"FAIL the build stopped with {status}, see {work / 'build.log'}")
        return 1
    start = time.time()
    try:
        status = run([str(work / "obj" / "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                     work / "run.log", args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL the simulation took more than {args.timeout} s")
        return 1
    ran = time.time() - start
    print(f"build {built:.0f} s, simulation {ran:.1f} s")
    if status != 0:
        print(f"FAIL the simulation stopped with {status}, see {work / 'run.log'}")
        return 1

    # verdict per chain
    log = (work / "run.log").read_text()
    results = re.findall(r"^chain (\d+): length (\d+), inversions (\d+), (\d+) of (\d+) bits missed", log, re.M)
    if len(results) != len(chains):
        print(f"FAIL {len(results)} chain results in {work / 'run.log'}, expected {len(chains)}")
        return 1
    for index, length, _, missed, checked in results:
        wanted = 2 * (max(length for length, _ in chains) + EXTRA_BITS) - int(length) + 1
        print(f"chain {index}: {missed} of {checked} bits missed")
        if int(missed) or int(checked) != wanted:
            failures.append(f"chain {index} shifted wrongly ({missed} of {checked} bits missed)")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lzc_lane scan shift: {len(chains)} chains, {len(on_chain)} flops, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
