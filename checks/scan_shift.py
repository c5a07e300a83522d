#!/usr/bin/env python3
"""Shift a pattern and its complement through every scan chain of the lane or the top netlist in Verilator."""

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
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
STAGES = ["final.v", "7_place.v"]
EXTRA_BITS = 64
DEPTH = 64

# The reset synchronizers of the top are the only other sequential cells. They hold no chain, and the kit's
# model is replaced for the same reason as the scan flop's.
RESET_FLOP_MODEL = """`timescale 1ns/1ps
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""


def expand(pin, value):
    """Bit-level pins of one connection; a concatenation lists its bits from the most significant."""
    value = value.strip()
    if not value.startswith("{"):
        return [(pin, value)]
    bits = [bit.strip() for bit in value[1:-1].split(",")]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Netlist:
    def __init__(self, text, blocks=None):
        """blocks maps a module that this netlist instantiates to its traced chains by index."""
        self.blocks = blocks or {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.assigns = {}
        self.sources = {}
        self.inputs = set()
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "output", "wire", "endmodule")):
                continue
            if statement.startswith("input"):
                self.inputs.add(statement.split()[-1])
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement[:80]}")
                target, source = match.groups()
                self.assigns.setdefault(source, []).append(target)
                self.sources[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, name, body = match.groups()
            self.masters[name] = master
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|.*?)\s*\)", body, re.S):
                connections.update(expand(pin, value))
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
                if pin in ("Y", "GCLK") and (REPEATER.match(master) or CLOCK_GATE.match(master)):
                    self.drivers[net] = name

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def next_stops(self, net):
        """Scan inputs, block chains and scan outputs that a net reaches through repeaters, with the inversions on
        the way."""
        stops = []
        frontier = [(net, 0)]
        visited = set()
        for _ in range(DEPTH):
            following = []
            for current, inverted in frontier:
                if current in visited:
                    continue
                visited.add(current)
                match = re.match(r"scan_out\[(\d+)\]$", current)
                if match:
                    stops.append(("out", int(match.group(1)), inverted))
                for target in self.assigns.get(current, []):
                    following.append((target, inverted))
                for instance, pin in self.loads.get(current, []):
                    master = self.masters[instance]
                    block = re.match(r"scan_in\[(\d+)\]$", pin)
                    if pin == "SI" and SCAN_FLOP.match(master):
                        stops.append(("flop", instance, inverted))
                    elif block and master in self.blocks:
                        stops.append(("block", (instance, int(block.group(1))), inverted))
                    elif pin == "A" and REPEATER.match(master) and "Y" in self.pins[instance]:
                        flip = 1 if INVERTER.match(master) else 0
                        following.append((self.pins[instance]["Y"], inverted ^ flip))
            frontier = following
        return stops

    def trace(self, port):
        """Follow one chain from its scan input. Returns its flops in order, with those of blocks as
        instance/flop, the scan output reached, the number of inversions and the blocks passed, or raises
        ValueError where the chain forks or ends."""
        flops = []
        inversions = 0
        passed = []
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
                return flops, target, inversions, passed
            if target in seen:
                raise ValueError(f"{port}: chain loops at {target}")
            seen.add(target)
            if kind == "block":
                instance, index = target
                chain = self.blocks[self.masters[instance]].get(index)
                if chain is None:
                    raise ValueError(f"{port}: chain {index} of {instance} does not trace")
                flops += [f"{instance}/{flop}" for flop in chain["flops"]]
                inversions += chain["inversions"]
                passed.append(f"{instance} chain {index}")
                net = self.pins[instance].get(f"scan_out[{chain['output']}]")
                if net is None:
                    raise ValueError(f"{port}: scan_out[{chain['output']}] of {instance} is open")
                continue
            flops.append(target)
            inversions += 1
            net = self.pins[target].get("QN")
            if net is None:
                raise ValueError(f"{port}: {target} has no QN connection")

    def clock_root(self, net):
        """The input port that a clock net comes from through repeaters and clock gates, or a word on why
        none is found."""
        for _ in range(DEPTH):
            if net in self.inputs:
                return net
            if net in self.sources:
                net = self.sources[net]
                continue
            instance = self.drivers.get(net)
            if instance is None:
                return f"undriven net {net}"
            net = self.pins[instance].get("CLK" if CLOCK_GATE.match(self.masters[instance]) else "A")
        return f"no port within {DEPTH} cells"

    def flop_clock(self, flop, block_clocks):
        """The clock port of a flop; a block's flop counts from the net on the block's clock pin."""
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            port = block_clocks[self.masters[instance]].get(inner, "unknown")
            net = self.pins[instance].get(port)
            return self.clock_root(net) if net else f"open pin {instance}/{port}"
        net = self.pins[flop].get("CLK")
        return self.clock_root(net) if net else f"open pin {flop}/CLK"


def pick_netlist(folder):
    found = [folder / name for name in STAGES if (folder / name).exists()]
    if not found:
        raise FileNotFoundError(f"no netlist of {', '.join(STAGES)} in {folder}")
    return max(found, key=lambda path: path.stat().st_mtime)


def read_netlist(path):
    """Netlist text without physical cells and with every threshold mapped to the RVT model, and its module."""
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ValueError(f"no module in {path}")
    text = "\n".join(line for line in text.splitlines() if not PHYSICAL.match(line))
    return re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text), module.group(1)


def ports_of(text):
    """(direction, width, name) of each port of the first module in a netlist."""
    found = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        found.append((direction, int(high) - int(low) + 1 if high else 1, name))
    return found


def connection(direction, name):
    if name in ("core_clk", "hclk", "clk"):
        return "clock"
    if name in ("scan_en", "scan_mode"):
        return "1'b1"
    if name == "scan_in":
        return "scan_in"
    if name == "scan_out":
        return "scan_out"
    if direction == "output":
        return ""
    if name.endswith(("rst_n", "resetn")):
        return "'1"
    return "'0"


def write_bench(path, chains, module, ports, seed):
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

    # the design in shift mode, resets inactive, functional inputs at zero
    connections = [f".{name}({connection(direction, name)})" for direction, _, name in ports]
    lines.append(f"  {module} dut (")
    lines += [f"    {text}," for text in connections[:-1]] + [f"    {connections[-1]});"]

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


def trace_chains(netlist, count, blocks_clocks, failures):
    """Traces chains 0 to count - 1. Returns {index: chain} and prints one line per chain."""
    traced = {}
    for index in range(count):
        try:
            members, output, inversions, passed = netlist.trace(f"scan_in[{index}]")
        except ValueError as error:
            failures.append(f"chain {index} does not trace: {error}")
            continue
        if output != index:
            failures.append(f"scan_in[{index}] reaches scan_out[{output}]")
        if not members:
            failures.append(f"chain {index} holds no flop")
            continue
        clocks = {}
        for flop in members:
            clocks.setdefault(netlist.flop_clock(flop, blocks_clocks), []).append(flop)
        untraced = [clock for clock in clocks if clock not in netlist.inputs]
        if untraced:
            failures.append(f"chain {index} has flops with no clock port: {untraced[0]} (first {clocks[untraced[0]][0]})")
        elif len(clocks) != 1:
            detail = ", ".join(f"{len(flops)} on {clock} (first {flops[0]})" for clock, flops in sorted(clocks.items()))
            failures.append(f"chain {index} mixes clocks: {detail}")
        traced[index] = {"flops": members, "output": output, "inversions": inversions,
                         "clocks": sorted(clocks), "passed": passed}
        through = f", through {', '.join(passed)}" if passed else ""
        print(f"chain {index}: {len(members)} flops on {' '.join(sorted(clocks))}, {inversions} inversions, "
              f"scan_out[{output}] {'inverted' if inversions & 1 else 'true'}{through}")
    return traced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="lane netlist (default: the newest of final.v and 7_place.v in --build)")
    parser.add_argument("--build", default="build/lzc_lane")
    parser.add_argument("--top-netlist", help="shift the top's chains, with the lane netlist linked in for its lanes")
    parser.add_argument("--chains", type=int, help="chains of the design (default 4 for the lane, 34 for the top)")
    parser.add_argument("--lane-chains", type=int, default=4)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--own-models", nargs="+", default=["checks/asap7_sequential_models.v", "models/fakeram7_64x256.sv"])
    parser.add_argument("--work", default="/tmp/lzc-checks/scan_shift")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and again for the run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    top_mode = args.top_netlist is not None
    count = args.chains or (34 if top_mode else args.lane_chains)

    # netlists without physical cells, every threshold mapped to the RVT model
    try:
        lane_path = Path(args.netlist) if args.netlist else pick_netlist(Path(args.build))
        lane_text, lane_module = read_netlist(lane_path)
        if top_mode:
            top_text, top_module = read_netlist(args.top_netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    print(f"{'lane netlist' if top_mode else 'netlist'} {lane_path}")
    if top_mode:
        print(f"top netlist {args.top_netlist}")

    # chains from the netlists' connections
    failures = []
    try:
        lane = Netlist(lane_text)
        top = Netlist(top_text, {lane_module: {}}) if top_mode else None
    except ValueError as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    if top_mode:
        lane_chains = trace_chains(lane, args.lane_chains, {}, failures)
        if failures:
            for failure in failures:
                print(f"FAIL lane {failure}")
            return 1
        lane_clocks = {flop: lane.flop_clock(flop, {}) for flop in lane.scan_flops()}
        top.blocks[lane_module] = lane_chains
        text, module = top_text, top_module
        instances = [name for name, master in top.masters.items() if master == lane_module]
        flops = top.scan_flops() + [f"{instance}/{flop}" for instance in instances for flop in lane.scan_flops()]
        traced = trace_chains(top, count, {lane_module: lane_clocks}, failures)
    else:
        text, module = lane_text, lane_module
        flops = lane.scan_flops()
        traced = trace_chains(lane, count, {}, failures)
    on_chain = set(flop for chain in traced.values() for flop in chain["flops"])
    if len(on_chain) != len(flops):
        failures.append(f"the chains hold {len(on_chain)} of {len(flops)} scan flops")
    ports = ports_of(text)
    widths = {name: width for _, width, name in ports}
    if widths.get("scan_in") != count or widths.get("scan_out") != count:
        failures.append(f"scan ports of {widths.get('scan_in')} and {widths.get('scan_out')} bits for {count} chains")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    chains = [(len(traced[index]["flops"]), traced[index]["inversions"]) for index in range(count)]

    # build and run
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = [work / "netlist.v"]
    (work / "netlist.v").write_text(text)
    if top_mode:
        (work / "lane.v").write_text(lane_text)
        (work / "reset_flop.v").write_text(RESET_FLOP_MODEL)
        sources += [work / "lane.v", work / "reset_flop.v"]
    write_bench(work / "scan_shift_tb.sv", chains, module, ports, args.seed)
    kit = sorted(str(path) for path in Path(args.models).glob("*.v") if "_SEQ_" not in path.name)
    if not kit:
        print(f"FAIL no cell models in {args.models}")
        return 1
    command = [args.verilator, "--binary", "--timing", "-j", str(args.jobs), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift",
               str(work / "scan_shift_tb.sv")] + [str(source) for source in sources] + args.own_models + kit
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
    clocks = sorted(set(clock for chain in traced.values() for clock in chain["clocks"]))
    print(f"{module} scan shift: {len(chains)} chains, {len(on_chain)} flops, clocks {' '.join(clocks)}, "
          f"{len(failures)} misses, {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
