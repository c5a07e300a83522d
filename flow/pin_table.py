#!/usr/bin/env python3
# Pin tables of the lane and the top, from their routed DEF files and functional constraints

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path


class PinError(Exception):
    pass


# DEF pins

TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def points(tokens, index, count):
    found = []
    while index < len(tokens) and len(found) < count:
        if tokens[index] == "+":
            break
        if tokens[index] == "(":
            try:
                found.append((int(tokens[index + 1]), int(tokens[index + 2])))
            except (IndexError, ValueError):
                return None
            index += 4
            continue
        index += 1
    return found if len(found) == count else None


def read_pins(path):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif re.match(r"PINS \d+ ;", text):
                    inside = True
                    statement = []
                continue
            if text == "END PINS":
                break
            statement.append(text)
            if text.endswith(";"):
                statements.append(" ".join(statement))
                statement = []
        else:
            raise PinError(f"{path}: no PINS section" if not inside else f"{path}: PINS section never ends")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA ahead of the pins")

    pins = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise PinError(f"{path}: cannot read pin statement '{statement[:60]}'")
        pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 == len(tokens):
                index += 1
                continue
            keyword = tokens[index + 1]
            index += 2
            if keyword == "DIRECTION":
                pin["direction"] = tokens[index]
            elif keyword == "USE":
                pin["use"] = tokens[index]
            elif keyword == "PORT":
                port = None
            elif keyword == "LAYER":
                if port is None or port["origin"] is not None:
                    port = {"shapes": [], "origin": None}
                    pin["ports"].append(port)
                corners = points(tokens, index, 2)
                if corners is None:
                    raise PinError(f"{path}: pin {pin['name']} has a shape without two corners")
                port["shapes"].append((tokens[index], *corners[0], *corners[1]))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                corner = points(tokens, index, 1)
                orientation = tokens[index + 4] if index + 4 < len(tokens) else ""
                if port is None or corner is None or orientation not in TRANSFORMS:
                    raise PinError(f"{path}: pin {pin['name']} has a placement that cannot be read")
                port["origin"] = (*corner[0], orientation)
        if not pin["ports"] or any(port["origin"] is None or not port["shapes"] for port in pin["ports"]):
            raise PinError(f"{path}: pin {pin['name']} has no placed shape")
        shapes = []
        for port in pin["ports"]:
            x, y, orientation = port["origin"]
            turn = TRANSFORMS[orientation]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shapes.append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                               (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
        pin["shapes"] = shapes
        pins[pin["name"]] = pin
    if not pins:
        raise PinError(f"{path}: the PINS section is empty")
    return [value / units for value in die], pins


def place(pin, die):
    west, south, east, north = die
    edges = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= west:
            edges.add("west")
        if x2 >= east:
            edges.add("east")
        if y1 <= south:
            edges.add("south")
        if y2 >= north:
            edges.add("north")
    if len(edges) != 1:
        where = "no edge" if not edges else " and ".join(sorted(edges))
        raise PinError(f"pin {pin['name']} lies on {where}, so it cannot be given one edge")
    edge = edges.pop()
    centres = [((x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2) for _, x1, y1, x2, y2 in pin["shapes"]]
    pin["edge"] = edge
    pin["position"] = sum(centres) / len(centres)
    pin["layers"] = sorted({shape[0] for shape in pin["shapes"]})


# SDC port budgets

def tcl_words(command):
    words = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(command) and (depth or not command[index].isspace()):
            if command[index] in "{[":
                depth += 1
            elif command[index] in "}]":
                depth -= 1
            index += 1
        if depth:
            raise PinError(f"unbalanced braces in '{command}'")
        words.append(command[start:index])
    return words


def port_pattern(pattern):
    # Brackets in a port name are the bit index, not a character class.
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


class Constraints:
    IGNORED = {"set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load", "source"}

    def __init__(self, path, pins):
        self.path = path
        self.inputs = [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT"]
        self.outputs = [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT"]
        self.variables = {}
        self.clocks = {}
        self.budgets = {}
        self.notes = {}
        self.groups = {}
        text = Path(path).read_text()
        for number, command in self.commands(text):
            try:
                self.run(command)
            except PinError as error:
                raise PinError(f"{path}:{number}: {error}") from None

    @staticmethod
    def commands(text):
        pending = ""
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if line.startswith("#") and not pending:
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line:
                yield number, line

    def get_ports(self, patterns):
        found = []
        for pattern in patterns:
            matcher = port_pattern(pattern)
            matched = [name for name in self.inputs + self.outputs if matcher.match(name)]
            if not matched:
                raise PinError(f"no port matches {pattern}")
            found += matched
        return list(dict.fromkeys(found))

    def clock_ports(self):
        return {port: clock for clock, (port, _) in self.clocks.items()}

    def evaluate(self, word):
        if word.startswith("{*}"):
            return self.evaluate(word[3:])
        if word.startswith("{") and word.endswith("}"):
            return word[1:-1].split()
        if word.startswith("$"):
            if word[1:] not in self.variables:
                raise PinError(f"unknown variable {word}")
            return self.variables[word[1:]]
        if word.startswith("[") and word.endswith("]"):
            inner = tcl_words(word[1:-1])
            name, arguments = inner[0], inner[1:]
            if name == "get_ports":
                return self.get_ports([value for argument in arguments for value in self.evaluate(argument)])
            if name == "all_inputs":
                clocks = self.clock_ports()
                return [port for port in self.inputs if "-no_clocks" not in arguments or port not in clocks]
            if name == "all_outputs":
                return list(self.outputs)
            if name == "get_clocks":
                return [value for argument in arguments for value in self.evaluate(argument)]
            if name == "at_mean_arrival":
                return ["-clock", arguments[0]]
            raise PinError(f"cannot evaluate [{name} ...]")
        return [word]

    def run(self, command):
        words = tcl_words(command)
        name = words[0]
        if name in self.IGNORED:
            return
        if name == "set":
            variable, value = words[1], words[2]
            try:
                self.variables[variable] = self.evaluate(value)
            except PinError:
                self.variables.pop(variable, None)
            return
        if name == "create_clock":
            clock = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            self.clocks[clock] = (self.evaluate(words[-1])[0], period)
            return
        if name in ("set_input_delay", "set_output_delay"):
            self.delay(words[1:])
            return
        if name == "set_case_analysis":
            for port in self.evaluate(words[2]):
                self.notes.setdefault(port, []).append(f"held at {words[1]}")
            return
        if name == "set_false_path":
            self.exception(words[1:], "no setup check" if "-setup" in words else "no hold check" if "-hold" in words else "false path")
            return
        if name == "set_max_delay":
            values = [word for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if len(values) != 1:
                raise PinError(f"cannot find the bound in {command}")
            self.exception(words[1:], f"bound {values[0]} ps")
            return
        raise PinError(f"cannot read {name}")

    def exception(self, words, note):
        for flag in ("-from", "-to"):
            if flag in words:
                target = words[words.index(flag) + 1]
                if target.startswith("[get_ports"):
                    for port in self.evaluate(target):
                        self.notes.setdefault(port, []).append(note)

    def delay(self, words):
        expanded = []
        group = None
        for word in words:
            values = self.evaluate(word)
            if word.startswith("$"):
                group = word[1:]
            if word.startswith("{*}") or word.startswith("$") or word.startswith("["):
                expanded.append(values)
            else:
                expanded.append([word])
        flat = []
        for values in expanded[:-1]:
            flat += values
        ports = expanded[-1]
        clock = flat[flat.index("-clock") + 1] if "-clock" in flat else None
        if clock is None or clock not in self.clocks:
            raise PinError(f"delay without a known clock: {' '.join(words)}")
        values = [word for word in flat if re.fullmatch(r"-?\d+(\.\d+)?", word)]
        if len(values) != 1:
            raise PinError(f"cannot find the delay in {' '.join(words)}")
        sides = [side for side in ("max", "min") if f"-{side}" in flat] or ["max", "min"]
        for port in ports:
            entry = self.budgets.setdefault(port, {"clock": clock})
            if entry["clock"] != clock:
                raise PinError(f"{port} has budgets on {entry['clock']} and {clock}")
            for side in sides:
                entry[side] = float(values[0])
            if group:
                self.groups.setdefault(port, group)


# tables

EDGE_ORDER = {"west": 0, "east": 1, "north": 2, "south": 3}


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(pins, constraints):
    found = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        base, bit = bus_of(name)
        found.setdefault(base, []).append((bit, pin))
    rows = []
    clocks = constraints.clock_ports()
    for base, bits in found.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        members = [pin for _, pin in bits]
        edges = {pin["edge"] for pin in members}
        if len(edges) != 1:
            raise PinError(f"bus {base} lies on the {' and '.join(sorted(edges))} edges")
        keys = {budget_key(pin["name"], constraints) for pin in members}
        if len(keys) != 1:
            raise PinError(f"the bits of {base} have different budgets")
        clock, maximum, minimum, note = keys.pop()
        if members[0]["name"] in clocks:
            clock = clocks[members[0]["name"]]
            note = f"clock, {constraints.clocks[clock][1]:g} ps"
        width = len(members)
        rows.append({
            "name": base if bits[0][0] is None else f"{base}[{bits[-1][0]}:{bits[0][0]}]",
            "base": base,
            "width": width,
            "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[members[0]["direction"]],
            "edge": members[0]["edge"],
            "layers": ", ".join(sorted({layer for pin in members for layer in pin["layers"]}, key=layer_order)),
            "first": members[0]["position"],
            "last": members[-1]["position"],
            "low": min(pin["position"] for pin in members),
            "high": max(pin["position"] for pin in members),
            "clock": clock, "max": maximum, "min": minimum, "note": note,
            "group": constraints.groups.get(members[0]["name"], base),
        })
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], row["low"]))
    return rows


def budget_key(port, constraints):
    budget = constraints.budgets.get(port, {})
    return (budget.get("clock", ""), budget.get("max"), budget.get("min"),
            ", ".join(dict.fromkeys(constraints.notes.get(port, []))))


def layer_order(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return (0, int(match.group(1))) if match else (1, layer)


def ps(value):
    return "" if value is None else f"{value:g}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def supply_rows(level, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            count, area = layers.get(layer, (0, 0.0))
            layers[layer] = (count + 1, area + (x2 - x1) * (y2 - y1))
        ranked = sorted(layers.items(), key=lambda item: -item[1][1])
        rows.append((level, name, ", ".join(f"{layer} ({count}, {area:,.1f} um²)" for layer, (count, area) in ranked)))
    return rows


def shown(path):
    absolute = os.path.abspath(path)
    inside = os.path.relpath(absolute, os.getcwd())
    return absolute if inside.startswith("..") else inside


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()[:12]


def level(def_path, sdc_path):
    die, pins = read_pins(def_path)
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            place(pin, die)
    constraints = Constraints(sdc_path, pins)
    missing = [name for name in constraints.inputs + constraints.outputs
               if name not in constraints.budgets and name not in constraints.notes
               and name not in constraints.clock_ports()]
    if missing:
        raise PinError(f"{sdc_path} gives {len(missing)} ports neither a budget nor a note, {missing[0]} first")
    return die, pins, buses(pins, constraints)


def outline(die):
    return f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"


def edges(rows):
    found = list(dict.fromkeys(row["edge"] for row in rows))
    if len(found) == 1:
        return f"{found[0]} edge"
    return ", ".join(found[:-1]) + f" and {found[-1]} edges"


def bus_table(rows):
    return simple_table(
        ["port", "width", "dir", "edge", "layers", "first um", "last um", "clock", "max ps", "min ps", "note"],
        [[row["name"], row["width"], row["direction"], row["edge"], row["layers"], f"{row['first']:.3f}",
          f"{row['last']:.3f}", row["clock"], ps(row["max"]), ps(row["min"]), row["note"]] for row in rows])


def group_table(rows):
    groups = {}
    for row in rows:
        groups.setdefault(row["group"], []).append(row)
    table = []
    for name, members in groups.items():
        keys = {(row["edge"], row["clock"], row["max"], row["min"], row["note"]) for row in members}
        if len(keys) != 1:
            raise PinError(f"port group {name} is split by edge or budget")
        edge, clock, maximum, minimum, note = keys.pop()
        layers = sorted({layer for row in members for layer in row["layers"].split(", ")}, key=layer_order)
        low = min(row["low"] for row in members)
        high = max(row["high"] for row in members)
        table.append([name, ", ".join(row["name"] for row in members), sum(row["width"] for row in members), edge,
                      ", ".join(layers), f"{low:.3f} to {high:.3f}", clock, ps(maximum), ps(minimum), note, low])
    table.sort(key=lambda row: (EDGE_ORDER[row[3]], row[-1]))
    return [row[:-1] for row in table]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, count = document(args)
    except (OSError, PinError) as error:
        sys.exit(f"pin_table: {error}")
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: {count}")


def document(args):
    lane_die, lane_pins, lane_rows = level(args.lane_def, args.lane_sdc)
    top_die, top_pins, top_rows = level(args.top_def, args.top_sdc)
    text = [
        f".. Generated by flow/pin_table.py from {shown(args.lane_def)} (sha256 {digest(args.lane_def)})",
        f"   and {shown(args.top_def)} (sha256 {digest(args.top_def)}), with the budgets of",
        f"   {shown(args.lane_sdc)} and {shown(args.top_sdc)}. Edit the script or the layout, not this file.",
        "",
        "Jostaberry-LZC pins",
        "===================",
        "",
        "Lane pins",
        "---------",
        "",
        f"The lane's outline is {outline(lane_die)}, and its signal pins lie on the {edges(lane_rows)} in the",
        "order of the table. A position is a pin's centre in um along its edge, from the lane's west edge for",
        "the south and north edges and from its south edge for the others. The first position is that of bit",
        "0 and the last that of the highest bit. The budgets are the functional input and output delays in ps.",
        "",
        bus_table(lane_rows),
        "",
        "Top pins",
        "--------",
        "",
        f"The top's outline is {outline(top_die)}, with its signal pins on the {edges(top_rows)}. The",
        "functional constraints give the budgets by port group. A span runs from the lowest to the highest pin",
        "centre along the edge, in um, measured as for the lane.",
        "",
        simple_table(["group", "ports", "pins", "edge", "layers", "span um", "clock", "max ps", "min ps", "note"],
                     group_table(top_rows)),
        "",
        "The top's ports in pin order along each edge:",
        "",
        bus_table(top_rows),
        "",
        "Supply pins",
        "-----------",
        "",
        "Each supply pin's shapes by layer, the largest total area first.",
        "",
        simple_table(["level", "pin", "layers (shapes, area)"],
                     supply_rows("lzc_lane", lane_pins) + supply_rows("lzc_top", top_pins)),
        "",
    ]
    return "\n".join(text), f"{len(lane_rows)} lane ports, {len(top_rows)} top ports"


if __name__ == "__main__":
    main()
