#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys
from pathlib import Path

SRAM = "fakeram7_64x256"
PLAIN_FLOP = re.compile(r"^(DFFH|DFFL|DFFASR|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class DefLayout:
    def __init__(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError("no UNITS DISTANCE MICRONS line")
        self.dbu = int(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.components = self._components(text)
        self.pins = self._pins(text)
        self.chains = self._chains(text)
        self.nets = self._nets(text)

    def _section(self, text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else None

    def _components(self, text):
        body = self._section(text, "COMPONENTS")
        if body is None:
            raise ValueError("no COMPONENTS section")
        result = []
        for record in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            result.append({
                "name": name,
                "master": master,
                "placed": bool(place),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(v) / self.dbu for v in halo.groups()] if halo else None,
            })
        return result

    def _pins(self, text):
        body = self._section(text, "PINS")
        if body is None:
            raise ValueError("no PINS section")
        result = []
        for record in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, _, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            special = "+ SPECIAL" in rest or re.search(r"\+\s+USE\s+(POWER|GROUND)", rest)
            result.append({
                "name": name,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "supply": bool(special),
            })
        return result

    def _nets(self, text):
        body = self._section(text, "NETS")
        if body is None:
            raise ValueError("no NETS section")
        nets = {}
        for record in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, rest = match.groups()
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        return nets

    def _chains(self, text):
        body = self._section(text, "SCANCHAINS")
        if body is None:
            return None
        return re.findall(r"^\s*-\s+(\S+)", body, re.M)


def read_settings(scripts, lef=None):
    """Routing layers from the flow's set_routing_layers lines, and the lane size from its LEF."""
    settings = {}
    layers = []
    for script in scripts:
        for line in Path(script).read_text().splitlines():
            match = re.match(r"\s*set_routing_layers\b.*-signal\s+(M\d+)-(M\d+)", line)
            if match:
                layers.append(match.group(2))
    if not layers:
        raise ValueError("no set_routing_layers line in " + " ".join(scripts))
    if len(set(layers)) != 1:
        raise ValueError("the flow's stages disagree on the top routing layer: " + " ".join(layers))
    settings["MAX_ROUTING_LAYER"] = layers[0]
    if lef:
        size = re.search(r"MACRO\s+lzc_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S)
        if not size:
            raise ValueError(f"no lzc_lane SIZE in {lef}")
        settings["LANE_WIDTH"] = size.group(1)
    return settings


def edge_of(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


def check_lane(layout, settings, failures, notes):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    middle = (x0 + x1) / 2
    notes.append(f"die {width:.2f} x {height:.2f} um")
    if width <= height:
        failures.append(f"lane is not wider than tall ({width:.2f} x {height:.2f} um)")

    # SRAM columns and orientation
    srams = [c for c in layout.components if c["master"] == SRAM]
    if len(srams) != 4:
        failures.append(f"expected 4 SRAMs, found {len(srams)}")
    west = [c for c in srams if c["x"] is not None and c["x"] < middle]
    east = [c for c in srams if c["x"] is not None and c["x"] >= middle]
    if len(west) != 2 or len(east) != 2:
        failures.append(f"SRAM columns are not two and two (west {len(west)}, east {len(east)})")
    for sram in srams:
        if not sram["placed"]:
            failures.append(f"{sram['name']} is not placed")
            continue
        wanted = "FN" if sram in west else "N"
        if sram["orient"] != wanted:
            failures.append(f"{sram['name']} has orientation {sram['orient']}, the plan needs {wanted} (pins facing the middle)")
    for column, edge in ((west, x0), (east, x1)):
        for sram in column:
            if sram["x"] is None:
                continue
            span = 33.25
            near = sram["x"] if column is west else sram["x"] + span
            if abs(near - edge) > 1.0:
                failures.append(f"{sram['name']} is not flush with its core edge ({abs(near - edge):.2f} um off)")

    # pins on the south edge, grouped by path
    compress_prefixes = ("raw_in_", "packed_out_")
    decompress_prefixes = ("packed_in_", "raw_out_")
    signal_pins = [p for p in layout.pins if not p["supply"]]
    if not signal_pins:
        failures.append("no signal pins in the DEF")
    for pin in signal_pins:
        base = pin["name"].split("[")[0]
        side = edge_of(pin, layout.die)
        if side != "south":
            failures.append(f"pin {pin['name']} is on the {side} side, not the south edge")
        if pin["layer"] not in ("M3", "M5"):
            failures.append(f"pin {pin['name']} is on layer {pin['layer']}, not M3 or M5")
        if base.startswith(compress_prefixes) and pin["x"] is not None and pin["x"] >= middle:
            failures.append(f"compress-path pin {pin['name']} is in the east half")
        if base.startswith(decompress_prefixes) and pin["x"] is not None and pin["x"] < middle:
            failures.append(f"decompress-path pin {pin['name']} is in the west half")
        if base == "core_clk" and pin["x"] is not None and abs(pin["x"] - middle) > 0.1 * width:
            failures.append(f"core_clk pin is {abs(pin['x'] - middle):.1f} um from the middle of its edge")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M5":
        failures.append(f"lane top routing layer is {top}, the plan gives M5")


def check_top(layout, settings, failures, notes):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    ratio = width / height
    notes.append(f"die {width:.2f} x {height:.2f} um, aspect {ratio:.3f}")
    if abs(ratio - 2.0) > 0.02:
        failures.append(f"top outline aspect is {ratio:.3f}, the plan gives 2:1")

    # lanes in two rows of four
    lanes = [c for c in layout.components if c["master"] == "lzc_lane"]
    if len(lanes) != 8:
        failures.append(f"expected 8 lanes, found {len(lanes)}")
    middle_y = (y0 + y1) / 2
    north = sorted([c for c in lanes if c["y"] is not None and c["y"] >= middle_y], key=lambda c: c["x"])
    south = sorted([c for c in lanes if c["y"] is not None and c["y"] < middle_y], key=lambda c: c["x"])
    if len(north) != 4 or len(south) != 4:
        failures.append(f"lane rows are not four and four (north {len(north)}, south {len(south)})")
    for lane in north:
        if lane["orient"] != "N":
            failures.append(f"north-row lane {lane['name']} has orientation {lane['orient']}, the plan needs N")
    for lane in south:
        if lane["orient"] != "FS":
            failures.append(f"south-row lane {lane['name']} has orientation {lane['orient']}, the plan needs FS (mirrored about x)")
    lane_width = float(settings.get("LANE_WIDTH", "0") or 0)
    if lane_width <= 0:
        failures.append("flow settings give no LANE_WIDTH")
    else:
        for row in (north, south):
            for left, right in zip(row, row[1:]):
                channel = right["x"] - (left["x"] + lane_width)
                if channel > 12.0 + 1e-6 or channel < 0:
                    failures.append(f"channel between {left['name']} and {right['name']} is {channel:.2f} um (at most 12)")

    # pin sides
    sides = {"host_": "west", "mem_": "east", "ahb_": "north", "scan_": "south"}
    for pin in layout.pins:
        if pin["supply"]:
            continue
        for prefix, wanted in sides.items():
            if pin["name"].startswith(prefix):
                side = edge_of(pin, layout.die)
                if side != wanted:
                    failures.append(f"pin {pin['name']} is on the {side} side, the plan gives {wanted}")
        if pin["name"] in ("core_clk", "core_rst_n", "hclk", "hresetn"):
            if edge_of(pin, layout.die) != "north":
                failures.append(f"pin {pin['name']} is not on the north edge")

    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M7":
        failures.append(f"top routing layer is {top}, the plan gives M7")


def trace_chains(layout):
    """Follow each scan_in port through SI and QN pins to a scan_out port. Buffers and inverters that
    repair put between a flop and the next SI pin are walked through, since they keep the chain whole."""
    masters = {c["name"]: c["master"] for c in layout.components}
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_stops(net):
        stops = []
        frontier = [net]
        visited = set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out"):
                        stops.append(("out", pin))
                    elif pin == "SI":
                        stops.append(("flop", instance))
                    elif pin == "A" and re.match(r"^(BUF|HB|INV)", masters.get(instance, "")):
                        output = net_of.get((instance, "Y"))
                        if output:
                            following.append(output)
            frontier = following
        return stops

    lengths = {}
    for name, connections in layout.nets.items():
        if ("PIN", name) not in connections or not name.startswith("scan_in"):
            continue
        net = name
        length = 0
        seen = set()
        ended = False
        while net is not None and net not in seen:
            seen.add(net)
            stops = next_stops(net)
            if len(stops) != 1:
                break
            kind, target = stops[0]
            if kind == "out":
                ended = True
                break
            length += 1
            net = net_of.get((target, "QN"), net_of.get((target, "Q")))
        lengths[name] = length if ended else -length
    return lengths


def check_keepouts(layout, sizes, failures):
    srams = [c for c in layout.components if c["master"] == SRAM and c["placed"]]
    halo = 1.0
    for sram in srams:
        width, height = sizes.get(SRAM, (33.25, 46.8))
        if sram["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (sram["x"] - halo, sram["y"] - halo, sram["x"] + width + halo, sram["y"] + height + halo)
        for cell in layout.components:
            if cell is sram or not cell["placed"] or cell["master"] == SRAM:
                continue
            cell_width, cell_height = sizes.get(cell["master"], (0.0, 0.0))
            if (cell["x"] < box[2] and cell["x"] + cell_width > box[0]
                    and cell["y"] < box[3] and cell["y"] + cell_height > box[1]):
                failures.append(f"{cell['name']} lies within the {halo} um keep-out of {sram['name']}")
                break


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise ValueError("no cell sizes read")
    return sizes


def check_scan(layout, level, failures, notes, stitched):
    plain = [c for c in layout.components if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in layout.components if SCAN_FLOP.match(c["master"])]
    allowed = [c for c in plain if "reset_sync" in c["name"]]
    notes.append(f"{len(scan)} scan flops, {len(plain)} plain flops ({len(allowed)} in reset synchronizers)")
    if not scan:
        failures.append("no scan flops: the flop swap did not run")
    for flop in plain:
        if flop not in allowed:
            failures.append(f"flop {flop['name']} ({flop['master']}) is not a scan flop")
            break
    if stitched:
        wanted = 4 if level == "lzc_lane" else 2
        lengths = trace_chains(layout)
        complete = {port: length for port, length in lengths.items() if length > 0}
        notes.append("chains: " + ", ".join(f"{port} {length}" for port, length in sorted(lengths.items())))
        if len(complete) != wanted:
            failures.append(f"{len(complete)} complete scan chains from scan_in to scan_out, the plan gives {wanted}")
        if sum(complete.values()) != len(scan):
            failures.append(f"the chains hold {sum(complete.values())} flops of {len(scan)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lzc_lane", "lzc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="the level's stage scripts")
    parser.add_argument("--lef", help="the lane's LEF view (top level)")
    parser.add_argument("--stitched", action="store_true", help="scan chains are stitched in this DEF")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        layout = DefLayout(Path(args.def_file).read_text())
        settings = read_settings(args.flow, args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    if args.level == "lzc_lane":
        check_lane(layout, settings, failures, notes)
    else:
        check_top(layout, settings, failures, notes)
    if args.level == "lzc_lane":
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        try:
            sizes = read_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")) + [platform / f"{SRAM}.lef"])
        except (OSError, ValueError) as error:
            print(f"FAIL cannot read cell sizes: {error}")
            return 1
        check_keepouts(layout, sizes, failures)
    check_scan(layout, args.level, failures, notes, args.stitched)

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {len(failures)} floorplan and scan target misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
