#!/usr/bin/env python3
# Functional ECO patch for the routed top, from the base and ECO synthesis netlists

import argparse
import collections
import functools
import gzip
import hashlib
import operator
import os
import re
import resource
import sys
import time
import types


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# Liberty

LIBERTY_STATEMENT = re.compile(r'((?:"(?:[^"\\]|\\.)*"|[^{};"])*)([{};])')
GROUP_HEADER = re.compile(r'\s*(\w+)\s*\((.*)\)\s*$', re.S)
SIMPLE_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*(.*?)\s*$', re.S)
LINE_ATTRIBUTE = re.compile(r'\s*(\w+\s*:\s*(?:"[^"]*"|[^\s"{};]+))[ \t]*\n')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*(?:\[\d+\])?|[01!'*&+|^()]|\S)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.storage = None
        self.kind = None
        self.evaluators = {}


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) > 1 and text[0] == text[-1] == '"' else text


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    bus_types = {}
    stack = []

    def attribute(body):
        match = SIMPLE_ATTRIBUTE.match(body)
        if not match or not stack:
            return
        name, value = match.group(1), unquote(match.group(2))
        kind, record = stack[-1]
        if kind in ('pin', 'bus', 'type'):
            record[name] = value
        elif kind == 'storage' and name in ('clocked_on', 'enable'):
            record.clocks.update(re.findall(r'[A-Za-z_]\w*', value))
        elif kind == 'cell' and name == 'clock_gating_integrated_cell':
            record.storage = 'gate'

    end = 0
    for match in LIBERTY_STATEMENT.finditer(text):
        body, mark = match.groups()
        end = match.end()

        # A line break also ends an attribute, because ASAP7 leaves the semicolon off some (area).
        while True:
            line = LINE_ATTRIBUTE.match(body)
            if not line:
                break
            attribute(line.group(1))
            body = body[line.end():]

        if mark == ';':
            attribute(body)
        elif mark == '{':
            header = GROUP_HEADER.match(body)
            if not header:
                fail(f'{path}: cannot read the group header {body.strip()[:60]!r}')
            kind, argument = header.group(1), header.group(2)
            parent = stack[-1] if stack else (None, None)
            if kind == 'cell':
                stack.append(('cell', Cell(unquote(argument))))
            elif kind == 'bus' and parent[0] == 'cell':
                stack.append(('bus', {'cell': parent[1], 'name': unquote(argument)}))
            elif kind == 'pin' and parent[0] in ('cell', 'bus'):
                stack.append(('pin', {'names': [unquote(name) for name in argument.split(',')]}))
            elif kind in ('ff', 'latch', 'statetable') and parent[0] == 'cell':
                parent[1].storage = parent[1].storage or ('gate' if kind == 'statetable' else 'register')
                stack.append(('storage', parent[1]))
            elif kind == 'type':
                stack.append(('type', {'name': unquote(argument)}))
            else:
                stack.append(('group', None))
        else:
            attribute(body)
            if not stack:
                fail(f'{path}: unbalanced braces')
            kind, record = stack.pop()
            if kind == 'pin':
                owner = stack[-1][1] if stack[-1][0] == 'bus' else None
                cell = owner['cell'] if owner else stack[-1][1]
                for name in record['names']:
                    cell.pins[name] = record.get('direction') or (owner or {}).get('direction')
                    if 'function' in record:
                        cell.functions[name] = record['function']
                    if record.get('clock') == 'true':
                        cell.clocks.add(name)
            elif kind == 'bus':
                cell = record['cell']
                if record.get('bus_type') not in bus_types:
                    fail(f"{path}: bus {record['name']} of {cell.name} has no known bus_type")
                start, stop = bus_types[record['bus_type']]
                step = 1 if stop >= start else -1
                bits = [f"{record['name']}[{index}]" for index in range(start, stop + step, step)]
                cell.buses[record['name']] = bits
                for bit in bits:
                    cell.pins.setdefault(bit, record.get('direction'))
            elif kind == 'type':
                bus_types[record['name']] = (int(record['bit_from']), int(record['bit_to']))
            elif kind == 'cell':
                cells[record.name] = record
    if stack or text[end:].strip():
        fail(f'{path}: the file ends inside a group')


def compile_function(cell, output):
    text = cell.functions[output]
    tokens = FUNCTION_TOKEN.findall(text)
    inputs = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f'{cell.name}/{output}: function "{text}" ends early')
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            result = alternatives()
            if take() != ')':
                fail(f'{cell.name}/{output}: unbalanced parentheses in "{text}"')
        elif token == '!':
            result = f'(MASK ^ {primary()})'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'MASK'
        elif cell.pins.get(token) == 'input':
            if token not in inputs:
                inputs.append(token)
            result = f'v{inputs.index(token)}'
        else:
            fail(f'{cell.name}/{output}: cannot read "{token}" in function "{text}"')
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')', '^', "'"):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def alternatives():
        result = product()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {product()})'
        return result

    code = alternatives()
    if position != len(tokens):
        fail(f'{cell.name}/{output}: cannot read function "{text}"')
    arguments = ''.join(f', v{index}' for index in range(len(inputs)))
    return eval(f'lambda MASK{arguments}: {code}'), inputs


def classify(cell):
    if cell.kind:
        return
    outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
    if cell.storage:
        cell.kind = cell.storage
    elif not any(pin in cell.functions for pin in outputs):
        cell.kind = 'macro'
    else:
        cell.kind = 'logic'
        for pin in outputs:
            if pin not in cell.functions:
                fail(f'{cell.name}: output {pin} has no function')
            cell.evaluators[pin] = compile_function(cell, pin)
    for pin, direction in cell.pins.items():
        if direction not in ('input', 'output', 'internal'):
            fail(f'{cell.name}: pin {pin} has direction {direction}, which the patch cannot handle')


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|/\*.*?\*/|//[^\n]*|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$")


def unescape(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.physical = 0
        with open(path) as stream:
            self.text = stream.read()
        statement = []
        for match in VERILOG_TOKEN.finditer(self.text):
            token = match.group()
            if token == ';':
                self.statement(statement, match.start())
                statement = []
            elif not token.startswith(('//', '/*')):
                statement.append(token)
        if statement != ['endmodule']:
            fail(f'{path}: expected endmodule at the end of the file')
        del self.text
        self.connect()

    def error(self, position, message):
        line = self.text.count('\n', 0, position) + 1
        fail(f'{self.path}:{line}: {message}')

    def statement(self, tokens, position):
        keyword = tokens[0] if tokens else ''
        try:
            if keyword == 'module':
                if self.module:
                    fail('a second module; the netlist must be flat')
                self.module = unescape(tokens[1])
            elif keyword in ('input', 'output', 'inout', 'wire'):
                self.declaration(tokens)
            elif keyword == 'assign':
                equal = tokens.index('=')
                targets, end = self.expression(tokens, 1)
                sources, last = self.expression(tokens, equal + 1)
                if end != equal or last != len(tokens) or len(targets) != len(sources):
                    fail('cannot read the assignment')
                self.assigns.extend(zip(targets, sources))
            elif keyword == 'endmodule':
                fail('text after endmodule; the netlist must hold exactly one module')
            elif re.match(r'[A-Za-z_\\]', keyword):
                self.instance(tokens)
            else:
                fail('cannot read the statement')
        except (PatchError, IndexError, ValueError) as problem:
            text = ' '.join(tokens)
            self.error(position, f'{problem} in "{text[:100]}"')

    def declaration(self, tokens):
        index = 1
        bits = None
        if tokens[index] == '[':
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            if tokens[index + 2] != ':' or tokens[index + 4] != ']':
                fail('cannot read the range')
            step = 1 if lsb >= msb else -1
            bits = list(range(msb, lsb + step, step))
            index += 5
        for name in tokens[index:]:
            if name == ',':
                continue
            if not re.match(r'[A-Za-z_\\]', name):
                fail(f'unexpected "{name}" in a declaration')
            name = unescape(name)
            members = [f'{name}[{bit}]' for bit in bits] if bits is not None else [name]
            if bits is not None:
                self.buses[name] = members
            if tokens[0] == 'inout':
                fail('inout ports cannot be simulated')
            if tokens[0] != 'wire':
                for member in members:
                    self.ports[member] = tokens[0]

    def expression(self, tokens, index):
        token = tokens[index]
        if token == '{':
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits += part
                if tokens[index] == '}':
                    return bits, index + 1
                if tokens[index] != ',':
                    fail('cannot read the concatenation')
                index += 1
        constant = CONSTANT.match(token)
        if constant:
            width, base, digits = constant.groups()
            radix = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base.lower()]
            value = int(digits.replace('_', ''), radix)
            width = int(width) if width else 32
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        if not re.match(r'[A-Za-z_\\]', token):
            fail(f'unexpected "{token}"')
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == '[':
            msb = int(tokens[index + 2])
            if tokens[index + 3] == ']':
                return [f'{name}[{msb}]'], index + 4
            lsb = int(tokens[index + 4])
            if tokens[index + 3] != ':' or tokens[index + 5] != ']':
                fail('cannot read the bit select')
            step = 1 if lsb >= msb else -1
            return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)], index + 6
        return list(self.buses.get(name, [name])), index + 1

    def instance(self, tokens):
        master, name = tokens[0], unescape(tokens[1])
        if tokens[2] != '(' or tokens[-1] != ')':
            fail('cannot read the instance')
        cell = self.cells.get(master)
        if len(tokens) == 4:
            if not cell:
                self.physical += 1
                return
        elif not cell:
            fail(f'unknown master {master}')
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != '.' or tokens[index + 2] != '(':
                fail('only named pin connections can be read')
            pin = unescape(tokens[index + 1])
            if tokens[index + 3] == ')':
                bits, index = [], index + 4
            else:
                bits, index = self.expression(tokens, index + 3)
                if tokens[index] != ')':
                    fail(f'cannot read the connection of pin {pin}')
                index += 1
            if tokens[index] == ',':
                index += 1
            members = cell.buses.get(pin, [pin] if pin in cell.pins else None)
            if members is None:
                fail(f'{master} has no pin {pin}')
            if bits and len(bits) != len(members):
                fail(f'pin {pin} of {master} has {len(members)} bits and {len(bits)} connected')
            pins.update(zip(members, bits))
        if name in self.instances:
            fail(f'instance {name} appears twice')
        self.instances[name] = (master, pins)

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)

        def drive(net, source):
            if net in self.drivers:
                fail(f'{self.path}: net {net} has two drivers')
            self.drivers[net] = source

        for bit, direction in self.ports.items():
            if direction == 'input':
                drive(bit, ('port', bit))
            else:
                self.loads[bit].append(('', bit))
        for target, source in self.assigns:
            drive(target, ('assign', source))
            self.loads[source].append(('assign', target))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            classify(cell)
            for pin, net in pins.items():
                if cell.pins[pin] == 'output':
                    drive(net, ('pin', name, pin))
                else:
                    self.loads[net].append((name, pin))
        for value in ('0', '1'):
            self.drivers.setdefault(f"1'b{value}", ('constant', int(value)))

    def kind(self, instance):
        return self.cells[self.instances[instance][0]].kind


# Simulation

def key_of(source):
    return ('', source[1]) if source[0] == 'port' else tuple(source[1:])


def propagate(netlist, nets, leaf, gate, values=None):
    values = {} if values is None else values
    visiting = set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.drivers.get(net)
            if source is None:
                fail(f'{netlist.path}: net {net} has no driver')
            if source[0] == 'assign':
                function, inputs = None, [source[1]]
            elif source[0] == 'pin' and netlist.cells[netlist.instances[source[1]][0]].kind == 'logic':
                master, pins = netlist.instances[source[1]]
                function, names = netlist.cells[master].evaluators[source[2]]
                if any(name not in pins for name in names):
                    fail(f'{netlist.path}: {source[1]} has an unconnected input')
                inputs = [pins[name] for name in names]
            else:
                values[net] = leaf(source)
                stack.pop()
                continue
            missing = [name for name in inputs if name not in values]
            if missing:
                visiting.add(net)
                for name in missing:
                    if name in visiting:
                        fail(f'{netlist.path}: combinational loop through net {name}')
                    stack.append(name)
                continue
            visiting.discard(net)
            stack.pop()
            arguments = [values[name] for name in inputs]
            values[net] = arguments[0] if function is None else gate(function, arguments)
    return values


def endpoints(netlist):
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind != 'logic':
            for pin, net in pins.items():
                if cell.pins[pin] == 'input' and pin not in cell.clocks:
                    result[(name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == 'output':
            result[('', bit)] = bit
    return result


def outputs(netlist, instance):
    master, pins = netlist.instances[instance]
    return [net for pin, net in pins.items() if netlist.cells[master].pins[pin] == 'output']


# Tcl output

def tcl(item):
    if isinstance(item, (list, tuple)):
        return '{' + ' '.join(tcl(part) for part in item) + '}'
    if re.fullmatch(r'[\w.:/-]+', item):
        return item
    if not re.search(r'[{}\\]', item):
        return '{' + item + '}'
    return re.sub(r'([\\{}\[\]$";\s])', r'\\\1', item)


def tcl_set(stream, name, items):
    stream.write(f'set {name} {{\n')
    for item in items:
        stream.write(f'    {tcl(item)}\n')
    stream.write('}\n')


# Patch

class Patch:
    def __init__(self, prefix, cells, eco, database):
        self.prefix = prefix
        self.cells = cells
        self.eco, self.database = eco, database
        self.names = {}
        self.nets = []
        self.copies = {}
        self.new_cells = []
        self.endpoints = []
        self.registers = {}
        self.cuts = {}
        self.reused = set()
        self.ties = {}
        self.inverses = {}
        self.blocked = set()

    def new_net(self, name=None):
        name = name or f'{self.prefix}net_{len(self.nets) + 1}'
        if name in self.database.drivers or name in self.database.loads or name in self.nets:
            fail(f'the database already has a net {name}; choose another prefix')
        self.nets.append(name)
        return name

    def new_instance(self, master, connections):
        name = f'{self.prefix}cell_{len(self.new_cells) + 1}'
        if name in self.database.instances:
            fail(f'the database already has an instance {name}; choose another prefix')
        self.new_cells.append((name, master, connections))
        return name

    def database_pin(self, instance, pin):
        if instance not in self.database.instances:
            fail(f'the database has no instance {instance}')
        master, pins = self.database.instances[instance]
        if pin not in self.cells[master].pins:
            fail(f'the database instance {instance} ({master}) has no pin {pin}')
        return pins.get(pin)

    def cut(self, net, source):
        # Input ports are read after their port buffers, as the database logic does.
        if self.database.drivers.get(net, ('',))[0] == 'port':
            while True:
                loads = self.database.loads.get(net, [])
                if len(loads) != 1 or loads[0][0] not in self.database.instances:
                    break
                after = outputs(self.database, loads[0][0])
                if not self.database.instances[loads[0][0]][0].startswith('BUF') or len(after) != 1:
                    break
                net = after[0]
        self.cuts[net] = source
        return net

    def resolve(self, net):
        if net in self.names:
            return self.names[net]
        source = self.eco.drivers.get(net)
        if source is None:
            fail(f'{self.eco.path}: net {net} has no driver')
        if source[0] == 'constant':
            result = self.tie(source[1])
        elif source[0] == 'port':
            if self.database.ports.get(net) != 'input':
                fail(f'the database has no input port {net}')
            result = self.cut(net, ('anchor', ('', net)))
        elif source[0] == 'assign':
            result = self.resolve(source[1])
        elif self.eco.kind(source[1]) != 'logic':
            instance, pin = source[1:]
            if instance in self.registers:
                result = self.registers[instance][pin]
            else:
                result = self.database_pin(instance, pin)
                if result is None:
                    result = self.new_net()
                    self.endpoints.append((instance, pin, result))
                result = self.cut(result, ('anchor', (instance, pin)))
        else:
            result = self.reuse(net) or self.copy(*source[1:])
        self.names[net] = result
        return result

    def reuse(self, net):
        signature = (self.eco_values[net], self.eco_supports[net])
        if signature[0] in (0, self.mask) or signature[0] in self.clocks:
            return None
        # A base net is reused only where the database net of that name computes the same function, because
        # timing repair may have given a name to other logic.
        for name in sorted(self.signatures.get(signature, []), key=lambda name: name != net):
            if name not in self.blocked and self.database_value(name) == signature[0]:
                self.reused.add(name)
                return self.cut(name, ('base', name))
        return None

    def copy(self, instance, pin):
        if instance not in self.copies:
            master, pins = self.eco.instances[instance]
            connections = []
            self.copies[instance] = self.new_instance(master, connections)
            for member, direction in self.cells[master].pins.items():
                net = pins.get(member)
                if direction == 'output':
                    # An output whose net is already mapped elsewhere gets a net of its own, to avoid two drivers.
                    if net and net not in self.names:
                        self.names[net] = self.new_net()
                        connections.append((member, self.names[net]))
                    else:
                        connections.append((member, self.new_net() if net else ''))
            for member, direction in self.cells[master].pins.items():
                if direction == 'input':
                    if member not in pins:
                        fail(f'{self.eco.path}: {instance} has its input {member} unconnected')
                    connections.append((member, self.resolve(pins[member])))
        return self.names[self.eco.instances[instance][1][pin]]

    def tie(self, value):
        if value not in self.ties:
            stem = 'TIEHIx1' if value else 'TIELOx1'
            masters = sorted(name for name in self.cells if name.startswith(stem))
            if not masters:
                fail(f'no {stem} cell in the Liberty files')
            output = next(pin for pin, direction in self.cells[masters[0]].pins.items() if direction == 'output')
            self.ties[value] = self.new_net()
            self.new_instance(masters[0], [(output, self.ties[value])])
            self.cuts[self.ties[value]] = ('constant', value)
        return self.ties[value]

    def invert(self, net):
        if net not in self.inverses:
            counts = collections.Counter(master for master, pins in self.eco.instances.values()
                                         if master.startswith('INVx1_'))
            master = counts.most_common(1)[0][0] if counts else min(name for name in self.cells
                                                                    if name.startswith('INVx1_'))
            cell = self.cells[master]
            source = next(pin for pin, direction in cell.pins.items() if direction == 'input')
            output = next(pin for pin, direction in cell.pins.items() if direction == 'output')
            self.inverses[net] = self.new_net()
            self.new_instance(master, [(output, self.inverses[net]), (source, net)])
        return self.inverses[net]

    def clock_source(self, net):
        while True:
            source = self.eco.drivers.get(net)
            if source is None or source[0] == 'constant':
                fail(f'{self.eco.path}: clock net {net} has no driver')
            if source[0] == 'port':
                return ['', net]
            if source[0] == 'assign':
                net = source[1]
                continue
            master, pins = self.eco.instances[source[1]]
            cell = self.cells[master]
            if cell.kind == 'gate':
                self.database_pin(*source[1:])
                return list(source[1:])
            function = cell.functions.get(source[2], '').strip()
            if cell.kind != 'logic' or function not in pins:
                fail(f'{self.eco.path}: the clock of a new register passes {source[1]} ({master})')
            net = pins[function]


def sanitize(name):
    return re.sub(r'[^A-Za-z0-9]+', '_', name.split('$')[0]).strip('_')


def value_of(source, base_values, anchor, mask):
    if source[0] == 'constant':
        return mask * source[1]
    return base_values[source[1]] if source[0] == 'base' else anchor(source[1])


# inputs of a kept module's cells that come from outside it, {net: [(instance, pin)]}
def module_inputs(netlist, prefix):
    found = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(prefix):
            continue
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if cell.pins[pin] != 'input' or pin in cell.clocks:
                continue
            source = netlist.drivers.get(net, ('constant',))
            if source[0] == 'constant' or (source[0] == 'pin' and source[1].startswith(prefix)):
                continue
            found[net].append((name, pin))
    return found


# A module whose own logic the ECO keeps reads its changed inputs from the new logic instead. The changed
# inputs are found in the synthesis netlists, where the module's cells carry its prefix, and each old input
# takes the new one that agrees with it on most patterns. An endpoint behind a moved pin that does not then
# compute the ECO netlist's function, in value and support, takes its ECO cone like any changed endpoint.
# Timing repair may leave a pin of the module reading an old input in the other polarity (an inverter pair
# taken out, so the pin reads the register's QN), and such a pin takes the new input through an inverter.
def rewire(module, base, eco, database, values, supports, gates, eco_ends, mask, clocks):
    prefix = module + '.'
    base_inputs, eco_inputs = module_inputs(base, prefix), module_inputs(eco, prefix)
    if not base_inputs or not eco_inputs:
        fail(f'no cell of module {module} reads a net from outside it')
    base_values, eco_values = values['base'], values['eco']
    old_values = {base_values[net] for net in base_inputs} - {eco_values[net] for net in eco_inputs}
    new_nets = sorted(net for net in eco_inputs if eco_values[net] not in {base_values[net] for net in base_inputs})
    old_values -= {0, mask} | clocks
    if not old_values:
        return [], set(), set()
    if not new_nets:
        fail(f'module {module}: {len(old_values)} inputs lose their function and no new input is found')
    choice = {}
    for value in old_values:
        closest = max(new_nets, key=lambda net: (bin(~(value ^ eco_values[net]) & mask).count('1'), net))
        choice[value] = (closest, False)
    kept_values = {base_values[net] for net in base_inputs} | {eco_values[net] for net in eco_inputs}
    for value in old_values:
        if mask ^ value not in choice and mask ^ value not in kept_values:
            choice[mask ^ value] = (choice[value][0], True)

    # moved pins of the database's cells
    database_values, database_supports = values['database'], supports['database']
    instances = dict(database.instances)
    preset_values, preset_supports = {}, {}
    pins = []
    for name, (master, connections) in database.instances.items():
        if not name.startswith(prefix):
            continue
        cell = database.cells[master]
        for pin, net in connections.items():
            if cell.pins[pin] != 'input' or pin in cell.clocks or database_values.get(net) not in choice:
                continue
            # Scan data stays on the chain, which the synthesis netlists do not hold.
            if cell.kind != 'logic' and (name, pin) not in eco_ends:
                continue
            new, inverted = choice[database_values[net]]
            placeholder = f'rewired:{"!" if inverted else ""}{new}'
            preset_values[placeholder] = eco_values[new] ^ (mask if inverted else 0)
            preset_supports[placeholder] = supports['eco'][new]
            instances[name] = (master, {**instances[name][1], pin: placeholder})
            pins.append((name, pin, new, inverted))
    if not pins:
        fail(f'module {module}: no database pin reads the {len(old_values)} changed inputs')

    # logic behind the moved pins, and the endpoints that it reaches
    affected, ends = set(), set()
    queue = []
    for name, pin, new, inverted in pins:
        if database.kind(name) == 'logic':
            queue += outputs(database, name)
        else:
            ends.add((name, pin))
    while queue:
        net = queue.pop()
        if net in affected:
            continue
        affected.add(net)
        for load, pin in database.loads.get(net, []):
            if load == 'assign':
                queue.append(pin)
            elif load == '':
                ends.add(('', pin))
            elif database.kind(load) == 'logic':
                queue += outputs(database, load)
            elif pin not in database.cells[database.instances[load][0]].clocks:
                ends.add((load, pin))
    rewired = types.SimpleNamespace(path=f'{database.path} rewired', cells=database.cells,
                                    drivers=database.drivers, instances=instances)
    kept_values = {net: value for net, value in database_values.items() if net not in affected}
    kept_supports = {net: support for net, support in database_supports.items() if net not in affected}
    new_values = propagate(rewired, sorted(affected), *gates['value'], {**kept_values, **preset_values})
    new_supports = propagate(rewired, sorted(affected), *gates['support'], {**kept_supports, **preset_supports})
    # The module's two mappings may differ in a redundant read of a changed input (a shifter bit that no slot
    # position reaches), so an endpoint that agrees in value may also read the new inputs' anchors beyond the
    # ECO netlist's, and nothing else.
    new_anchors = functools.reduce(operator.or_, (supports['eco'][new] for name, pin, new, inverted in pins), 0)
    wrong, redundant = [], []
    for key in sorted(ends):
        name, pin = key
        net = instances[name][1][pin] if name else pin
        value = preset_values[net] if net in preset_values else new_values.get(net, database_values.get(net))
        support = preset_supports[net] if net in preset_supports else new_supports.get(net, database_supports.get(net))
        if key not in eco_ends or value != eco_values[eco_ends[key]]:
            wrong.append(key)
            continue
        wanted = supports['eco'][eco_ends[key]]
        if support == wanted:
            continue
        if wanted & ~support or support & ~wanted & ~new_anchors:
            wrong.append(key)
        else:
            redundant.append(key)
    pins = [item for item in pins if item[:2] not in wrong]
    return pins, affected, ends, wrong, redundant


def unloaded_cells(database, cells, removed, patch):
    lost = collections.Counter()
    for name in removed:
        for pin, net in database.instances[name][1].items():
            if cells[database.instances[name][0]].pins[pin] == 'input':
                lost[net] += 1
    for instance, pin, net in patch.endpoints:
        lost[patch.database_pin(instance, pin) if instance else pin] += 1

    def unloaded(net):
        return len(database.loads.get(net, [])) <= lost[net] and net not in patch.cuts

    result = set()
    queue = list(lost)
    while queue:
        source = database.drivers.get(queue.pop())
        if not source or source[0] != 'pin' or source[1] in result or database.kind(source[1]) != 'logic':
            continue
        if all(unloaded(net) for net in outputs(database, source[1])):
            result.add(source[1])
            master, pins = database.instances[source[1]]
            for pin, net in pins.items():
                if cells[master].pins[pin] == 'input':
                    lost[net] += 1
                    queue.append(net)
    return result


def main():
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    nldm = f'{flow_home}/platforms/asap7/lib/NLDM'
    libraries = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        libraries += [f'{nldm}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz',
                      f'{nldm}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz',
                      f'{nldm}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz',
                      f'{nldm}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz',
                      f'{nldm}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib']
    libraries += [f'{nldm}/fakeram7_64x256.lib', 'build/lzc_lane/final/lzc_lane_slow.lib']

    parser = argparse.ArgumentParser(description='Write a functional ECO patch for a routed database.')
    parser.add_argument('--base', required=True, help='base synthesis netlist')
    parser.add_argument('--eco', required=True, help='ECO synthesis netlist')
    parser.add_argument('--database', required=True, help='netlist written from the routed database')
    parser.add_argument('--liberty', nargs='+', default=libraries, help='Liberty files of every master')
    parser.add_argument('--prefix', required=True, help='prefix of new instance and net names')
    parser.add_argument('--out', required=True, help='Tcl patch to write')
    parser.add_argument('--patterns', type=int, default=512, help='random patterns')
    parser.add_argument('--rewire', nargs='*', default=[],
                        help='instance of a module whose logic stays, its changed inputs moved onto the new logic')
    arguments = parser.parse_args()
    if arguments.patterns < 3:
        fail('--patterns must be at least 3')
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    started = time.time()

    # libraries and netlists
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    database = Netlist(arguments.database, cells)
    for netlist in (base, eco, database):
        print(f'{netlist.path}: {len(netlist.instances)} cells, {netlist.physical} physical only')

    # anchor patterns
    # A third of the patterns draw ones at 1/2, a third at 1/8 and a third at 7/8, to reach wider gates.
    mask = (1 << arguments.patterns) - 1
    third = arguments.patterns // 3
    low, high = ((1 << third) - 1) << third, mask >> (2 * third) << (2 * third)
    anchors, indices = {}, {}

    def anchor(key):
        if key not in anchors:
            words = [int.from_bytes(hashlib.shake_256(f'{draw}/{key[0]}/{key[1]}'.encode())
                                    .digest(arguments.patterns // 8 + 1), 'little') for draw in range(3)]
            first, second, third_word = words
            anchors[key] = mask & ((first & ~(low | high)) | (first & second & third_word & low) |
                                   ((first | second | third_word) & high))
        return anchors[key]

    def value_leaf(source):
        return mask * source[1] if source[0] == 'constant' else anchor(key_of(source))

    def support_leaf(source):
        return 0 if source[0] == 'constant' else 1 << indices.setdefault(key_of(source), len(indices))

    def evaluate(function, arguments):
        return function(mask, *arguments)

    def union(function, arguments):
        return functools.reduce(operator.or_, arguments, 0)

    # simulation and support
    base_values = propagate(base, list(base.drivers), value_leaf, evaluate)
    eco_values = propagate(eco, list(eco.drivers), value_leaf, evaluate)
    base_supports = propagate(base, list(base.drivers), support_leaf, union)
    eco_supports = propagate(eco, list(eco.drivers), support_leaf, union)
    clocks = set()
    for netlist, values in ((base, base_values), (eco, eco_values)):
        for master, pins in netlist.instances.values():
            clocks.update(values[pins[pin]] for pin in cells[master].clocks if pin in pins)

    # endpoints and registers
    # An endpoint whose anchors changed counts as changed even where the patterns agree, because random
    # states seldom reach narrow conditions (a grant needs every grant_q low).
    base_anchors = {name for name in base.instances if base.kind(name) != 'logic'}
    eco_anchors = {name for name in eco.instances if eco.kind(name) != 'logic'}
    for name in base_anchors ^ eco_anchors:
        if (base if name in base_anchors else eco).kind(name) != 'register':
            fail(f'{name} is a clock gate or macro in only one netlist; the patch handles registers only')
    removed = sorted(base_anchors - eco_anchors)
    added = sorted(eco_anchors - base_anchors)
    base_ends, eco_ends = endpoints(base), endpoints(eco)
    for instance, pin in base_ends.keys() - eco_ends.keys():
        if instance not in removed:
            fail(f'{instance or "port"} {pin} is connected in the base netlist only')
    by_value = {key for key, net in eco_ends.items()
                if key in base_ends and eco_values[net] != base_values[base_ends[key]]}
    changed = sorted(key for key, net in eco_ends.items() if key[0] not in added and (
        key not in base_ends or key in by_value or eco_supports[net] != base_supports[base_ends[key]]))
    missing = sorted(base_anchors - set(database.instances))
    if missing:
        fail(f'the database lacks {len(missing)} registers, clock gates or macros of the base netlist: '
             f'{" ".join(missing[:5])}')
    for name in added:
        if name in database.instances:
            fail(f'the database already has an instance {name}')

    # modules that keep their logic, with their changed inputs moved
    # Synthesis may give an unchanged module another structure around a changed input (the packer around the
    # compressor's token outputs), so copying its cones costs far more than moving the pins that read the input.
    database_values = {}
    rewired_pins, blocked = [], set()
    if arguments.rewire:
        propagate(database, list(database.drivers), value_leaf, evaluate, database_values)
        values = {'base': base_values, 'eco': eco_values, 'database': database_values}
        supports = {'eco': eco_supports,
                    'database': propagate(database, list(database.drivers), support_leaf, union)}
        gates = {'value': (value_leaf, evaluate), 'support': (support_leaf, union)}
        for module in arguments.rewire:
            pins, affected, ends, wrong, redundant = rewire(module, base, eco, database, values, supports, gates,
                                                            eco_ends, mask, clocks)
            wrong = [key for key in wrong if key[0] not in removed]
            for name, pin in wrong:
                if (name, pin) not in eco_ends:
                    fail(f'module {module}: rewiring moves {name or "port"} {pin}, which the ECO netlist lacks')
            fixed = [key for key in changed if key in ends and key not in wrong]
            print(f'module {module}: {len(pins)} pins moved, {len(ends)} endpoints behind them, '
                  f'{len(fixed)} of them changed, {len(redundant)} with a redundant read of a new input, '
                  f'{len(wrong)} left to their ECO cones')
            for name, pin in redundant:
                print(f'    redundant read: {name or "port"} {pin}')
            for name, pin in wrong:
                print(f'    ECO cone: {name or "port"} {pin}')
            changed = sorted({key for key in changed if key not in ends} | set(wrong))
            rewired_pins += pins
            blocked |= affected

    # cones
    patch = Patch(arguments.prefix, cells, eco, database)
    patch.mask, patch.clocks = mask, clocks
    patch.eco_values, patch.eco_supports = eco_values, eco_supports
    patch.blocked = blocked
    patch.database_value = lambda net: propagate(database, [net], value_leaf, evaluate, database_values)[net]
    patch.signatures = collections.defaultdict(list)
    for net, value in base_values.items():
        if database.drivers.get(net, ('constant',))[0] != 'constant':
            patch.signatures[(value, base_supports[net])].append(net)
    for name in added:
        master, pins = eco.instances[name]
        patch.registers[name] = {pin: patch.new_net(f'{arguments.prefix}{sanitize(name)}_{pin}')
                                 for pin in pins if cells[master].pins[pin] == 'output'}
    for key in changed:
        if key[0]:
            patch.database_pin(*key)
        elif database.ports.get(key[1]) != 'output':
            fail(f'the database has no output port {key[1]}')
        patch.endpoints.append((*key, patch.resolve(eco_ends[key])))
    for name, pin, net, inverted in rewired_pins:
        patch.endpoints.append((name, pin, patch.invert(patch.resolve(net)) if inverted else patch.resolve(net)))
    registers = []
    for name in added:
        master, pins = eco.instances[name]
        cell = cells[master]
        connections = []
        for pin, direction in cell.pins.items():
            if pin in pins and pin not in cell.clocks:
                net = patch.resolve(pins[pin]) if direction == 'input' else patch.registers[name][pin]
                connections += [pin, net]
        clock = [pins[pin] for pin in cell.clocks if pin in pins]
        if len(clock) != 1:
            fail(f'{eco.path}: register {name} has {len(clock)} clock pins connected')
        registers.append((name, master, connections, patch.clock_source(clock[0])))

    # every cut net holds its base function in the database too
    removed_nets = {net for name in removed for net in outputs(database, name)}
    cuts = [net for net in patch.cuts if net not in patch.nets]
    propagate(database, cuts, value_leaf, evaluate, database_values)
    for net in cuts:
        if net in removed_nets:
            fail(f'the patch reads net {net} of a removed register')
        if database_values[net] != value_of(patch.cuts[net], base_values, anchor, mask):
            fail(f'database net {net} does not compute the function of {patch.cuts[net][1]}')

    # self-check of the patched cones against the ECO netlist
    instances = {name: (master, dict(pins)) for name, master, pins in patch.new_cells}
    check = types.SimpleNamespace(path='patch', cells=cells, drivers={}, instances=instances)
    for name, master, pins in patch.new_cells:
        for pin, net in pins:
            if net and cells[master].pins[pin] == 'output':
                check.drivers[net] = ('pin', name, pin)
    preset = {net: value_of(source, base_values, anchor, mask) for net, source in patch.cuts.items()}
    for name, nets in patch.registers.items():
        preset.update((net, anchor((name, pin))) for pin, net in nets.items())
    rewired = {(name, pin): (net, inverted) for name, pin, net, inverted in rewired_pins}
    targets = [(net, eco_ends[(instance, pin)], False) for instance, pin, net in patch.endpoints
               if (instance, pin) in eco_ends and (instance, pin) not in rewired]
    targets += [(net, *rewired[(instance, pin)]) for instance, pin, net in patch.endpoints
                if (instance, pin) in rewired]
    for name, master, connections, clock in registers:
        targets += [(net, eco.instances[name][1][pin], False)
                    for pin, net in zip(connections[::2], connections[1::2]) if cells[master].pins[pin] == 'input']
    patched = propagate(check, [net for net, eco_net, inverted in targets], value_leaf, evaluate, preset)
    for net, eco_net, inverted in targets:
        if patched[net] != eco_values[eco_net] ^ (mask if inverted else 0):
            side = 'the inverse of ECO net' if inverted else 'ECO net'
            fail(f'self-check: patched net {net} differs from {side} {eco_net}')

    # database logic left without loads
    unloaded = unloaded_cells(database, cells, removed, patch)
    readers = sorted(load for net in removed_nets for load in database.loads.get(net, [])
                     if load[0] not in unloaded and load[0] not in removed)

    # Tcl data
    summary = {'changed_endpoints': len(changed), 'new_registers': len(added), 'removed_registers': len(removed),
               'copied_cells': len(patch.new_cells), 'reused_nets': len(patch.reused)}
    if arguments.rewire:
        summary['rewired_pins'] = len(rewired_pins)
    with open(arguments.out, 'w') as stream:
        stream.write(f'# written by flow/eco_patch.py from {arguments.base} and {arguments.eco}; do not edit\n'
                     '# eco_cells: {name master {pin net ...}}, where an empty net leaves the pin open\n'
                     '# eco_endpoints: {instance pin net}, with an empty instance for a port\n'
                     '# eco_registers: {name master {pin net ...} {clock_instance clock_pin}}\n'
                     '# eco_unloaded: database cells left without loads by the patch\n'
                     '# eco_removed_loads: {instance pin} still reading a removed register\n')
        stream.write(f'set eco_summary {tcl([str(part) for item in summary.items() for part in item])}\n')
        tcl_set(stream, 'eco_nets', patch.nets)
        tcl_set(stream, 'eco_cells', [(name, master, [part for pair in pins for part in pair])
                                      for name, master, pins in patch.new_cells])
        tcl_set(stream, 'eco_endpoints', patch.endpoints)
        tcl_set(stream, 'eco_removed', removed)
        tcl_set(stream, 'eco_registers', registers)
        tcl_set(stream, 'eco_unloaded', sorted(unloaded))
        tcl_set(stream, 'eco_removed_loads', readers)

    # summary
    simulated = sum(key in by_value for key in changed)
    print(f'changed endpoints: {len(changed)} ({simulated} differ in simulation, the rest in their anchors)')
    for instance, pin in changed:
        print(f'    {instance or "port"} {pin}')
    print(f'new registers: {len(added)}')
    for name, master, connections, clock in registers:
        print(f'    {name} {master} clock {clock[0] or "port"} {clock[1]}')
    print(f'removed registers: {len(removed)}')
    for name in removed:
        print(f'    {name}')
    masters = collections.Counter(re.sub(r'_ASAP7.*', '', master) for name, master, pins in patch.new_cells)
    counts = ', '.join(f'{count} {name}' for name, count in masters.most_common())
    print(f'copied cells: {len(patch.new_cells)} ({counts})')
    anchored = sum(source[0] == 'anchor' for source in patch.cuts.values())
    print(f'reused nets: {len(patch.reused)}, anchor nets: {anchored}, new nets: {len(patch.nets)}')
    print(f'database cells left without loads: {len(unloaded)}')
    print(f'pins still reading removed registers: {len(readers)}')
    for instance, pin in readers:
        print(f'    {instance} {pin}')
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f'wrote {arguments.out} in {time.time() - started:.0f} s, peak memory {memory:.0f} MB')


if __name__ == '__main__':
    try:
        main()
    except (PatchError, OSError) as problem:
        print(f'eco_patch: error: {problem}', file=sys.stderr)
        sys.exit(1)
