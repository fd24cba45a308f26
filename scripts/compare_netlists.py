#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_netlists.py
# Two final netlists equal outside a spare change
# ----------------------------------------------------------------------
"""Two flat netlists compared outside the pins of a spare change."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
NUMBER = re.compile(r'-?\d+(\.\d*)?$')
DIGITS = {'b': '01xz?', 'o': '01234567xz?', 'h': '0123456789abcdefxz?', 'd': '0123456789'}
DIGIT_BITS = {'b': 1, 'o': 3, 'h': 4}

DECLARATIONS = {'input', 'output', 'inout', 'wire'}
KEYWORDS = {'module', 'endmodule', 'assign', 'reg', 'tri', 'supply0', 'supply1', 'wand', 'wor', 'integer',
            'parameter', 'localparam', 'defparam', 'always', 'initial', 'generate', 'genvar', 'function',
            'task', 'specify', 'primitive', 'signed', 'for', 'if', 'case', 'begin', 'end'} | DECLARATIONS
REPORT_LIMIT = 20


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------
# A name is kept without its escape, and one bit of a bus is written
# name[i]. A bus pin is split into pin[i] by the bit's place from the
# right of its connection. A constant bit is written 1'b0, 1'b1, 1'bx
# or 1'bz.

class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as text:
            self.text = text.read()
        self.tokens = [token for token in TOKEN.findall(self.text) if token[:2] not in ('//', '/*', '(*')]
        self.position = 0

    def error(self, message):
        # Counting lines is left to the failure, which happens once
        line = self.text.count('\n') + 1
        index = 0
        for match in TOKEN.finditer(self.text):
            if match.group()[:2] in ('//', '/*', '(*'):
                continue
            if index == self.position:
                line = self.text.count('\n', 0, match.start()) + 1
                break
            index += 1
        raise NetlistError(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.position >= len(self.tokens):
            self.error('the netlist ends inside a statement')
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.error(f"'{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith('\\'):
            return token[1:]
        if not IDENTIFIER.match(token) or token in KEYWORDS:
            self.position -= 1
            self.error(f"a name expected, '{token}' found")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.error(f"a number expected, '{token}' found")
        return int(token)

    def read(self):
        try:
            return self.modules()
        except IndexError:
            self.position = len(self.tokens) - 1
            self.error('the netlist ends inside a statement')

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.peek() != 'module':
                self.error(f"'module' expected, '{self.peek()}' found")
            module = self.module()
            if module.name in modules:
                self.error(f'module {module.name} is defined twice')
            modules[module.name] = module
        if not modules:
            raise NetlistError(f'{self.path}: no module')
        return modules

    def module(self):
        self.take('module')
        module = Module(self.name())
        if self.peek() == '(':
            self.take()
            while self.peek() != ')':
                if self.peek() in DECLARATIONS:
                    self.error('port declarations in the module header are not read')
                module.header.append(self.name())
                if self.peek() != ')':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            head = self.peek()
            if head == 'endmodule':
                self.take()
                break
            if head in DECLARATIONS:
                self.declaration(module)
            elif head == 'assign':
                self.assign(module)
            elif head in KEYWORDS:
                self.error(f"'{head}' is not read")
            else:
                self.instances(module)
        self.resolve(module)
        return module

    def declaration(self, module):
        kind = self.take()
        if kind != 'wire' and self.peek() == 'wire':
            self.take()
        bounds = None
        if self.peek() == '[':
            self.take()
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if kind != 'wire':
                if name in module.ports:
                    self.error(f'port {name} is declared twice')
                module.ports[name] = (kind, bounds)
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek() == ';':
                self.take()
                return
            self.take(',')

    def assign(self, module):
        self.take('assign')
        while True:
            left = self.expression()
            self.take('=')
            right = self.expression()
            module.assigns.append((left, right, self.position))
            if self.peek() == ';':
                self.take()
                return
            self.take(',')

    def instances(self, module):
        master = self.name()
        if self.peek() == '#':
            self.error(f'parameters of {master} are not read')
        while True:
            name = self.name()
            if self.peek() == '[':
                self.error(f'instance array {name} is not read')
            if name in module.instances:
                self.error(f'instance {name} appears twice')
            module.instances[name] = (master, self.connections(name))
            if self.peek() == ';':
                self.take()
                return
            self.take(',')

    def connections(self, instance):
        pins = {}
        self.take('(')
        if self.peek() == ')':
            self.take()
            return pins
        tokens = self.tokens
        while True:
            if self.take() != '.':
                self.position -= 1
                self.error(f'positional connections of {instance} are not read')
            pin = self.name()
            if pin in pins:
                self.error(f'pin {pin} of {instance} is connected twice')
            self.take('(')
            # A plain net name is by far the most common connection
            net = self.peek()
            if net != ')':
                if tokens[self.position + 1] != ')':
                    pins[pin] = self.expression()
                elif net[0] == '\\':
                    self.position += 1
                    pins[pin] = net[1:]
                elif IDENTIFIER.match(net) and net not in KEYWORDS:
                    self.position += 1
                    pins[pin] = net
                else:
                    pins[pin] = self.expression()
            self.take(')')
            if self.peek() == ')':
                self.take()
                return pins
            self.take(',')

    # An expression is kept as a list of atoms until the module's bus
    # ranges are known.
    def expression(self):
        token = self.peek()
        if token == '{':
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == '{':
                count = self.number()
                inner = self.expression()
                self.take('}')
                return inner * count
            atoms = []
            while True:
                atoms.extend(self.expression())
                if self.peek() == '}':
                    self.take()
                    return atoms
                self.take(',')
        constant = CONSTANT.match(token)
        if constant:
            bits = constant_bits(*constant.groups())
            if not bits:
                self.error(f'constant {token} is not read')
            self.take()
            return [('constant', bits)]
        if token[0].isdigit():
            self.error(f'unsized constant {token} is not read')
        name = self.name()
        if self.peek() != '[':
            return [('name', name)]
        self.take('[')
        msb = self.number()
        if self.peek() == ':':
            self.take()
            lsb = self.number()
            self.take(']')
            return [('part', name, msb, lsb)]
        self.take(']')
        return [('bit', name, msb)]

    def bits(self, module, atoms):
        if isinstance(atoms, str):
            atoms = [('name', atoms)]
        bits = []
        for atom in atoms:
            kind = atom[0]
            if kind == 'constant':
                bits.extend(atom[1])
            elif kind == 'bit':
                bits.append(f'{atom[1]}[{atom[2]}]')
            else:
                name = atom[1]
                if kind == 'part':
                    msb, lsb = atom[2], atom[3]
                elif name in module.ranges:
                    msb, lsb = module.ranges[name]
                else:
                    bits.append(name)
                    continue
                step = -1 if msb >= lsb else 1
                bits.extend(f'{name}[{index}]' for index in range(msb, lsb + step, step))
        return bits

    def resolve(self, module):
        ranges = module.ranges
        for name, (master, pins) in module.instances.items():
            if all(isinstance(net, str) and net not in ranges for net in pins.values()):
                continue
            resolved = {}
            for pin, net in pins.items():
                bits = self.bits(module, net)
                if len(bits) == 1:
                    resolved[pin] = bits[0]
                else:
                    for place, bit in enumerate(reversed(bits)):
                        resolved[f'{pin}[{place}]'] = bit
            module.instances[name] = (master, resolved)
        assigns = []
        for left, right, position in module.assigns:
            left_bits = self.bits(module, left)
            right_bits = self.bits(module, right)
            if len(left_bits) != len(right_bits):
                self.position = position - 1
                self.error(f'assignment of {len(right_bits)} bits to {len(left_bits)}')
            assigns.extend(zip(left_bits, right_bits))
        module.assigns = assigns


def constant_bits(size, base, digits):
    digits = digits.replace('_', '').lower()
    base = base.lower()
    if not digits or any(digit not in DIGITS[base] for digit in digits) or size == '0':
        return None
    if base == 'd':
        value = bin(int(digits))[2:]
    else:
        width = DIGIT_BITS[base]
        value = ''
        for digit in digits:
            if digit in 'xz?':
                value += ('z' if digit == '?' else digit) * width
            else:
                value += bin(int(digit, 16 if base == 'h' else 8 if base == 'o' else 2))[2:].zfill(width)
    size = int(size) if size else len(value)
    fill = value[0] if value and value[0] in 'xz' else '0'
    value = value[-size:].rjust(size, fill)
    return [f"1'b{bit}" for bit in value]


def read_netlist(path):
    modules = Reader(path).read()
    if len(modules) != 1:
        raise NetlistError(f'{path} holds {len(modules)} modules, not one flat block')
    (module,) = modules.values()
    return module


def read_directions(path):
    """Pin directions of the cell models, by master."""
    directions = {}
    with open(path) as text:
        models = text.read()
    for match in re.finditer(r'^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule', models, re.M | re.S):
        pins = {}
        for kind, names in re.findall(r'^\s*(input|output|inout)\b([^;]*);', match.group(3), re.M):
            for name in re.sub(r'\[[^]]*\]', '', names).split(','):
                pins[name.strip()] = kind
        directions[match.group(1)] = pins
    if not directions:
        raise NetlistError(f'{path} holds no cell model')
    return directions


def read_map(path):
    """Used spares of the spare map, as spare -> (gate, master)."""
    spares = {}
    gates = set()
    with open(path) as text:
        header = text.readline()
        if not header.startswith('#') or header.lstrip('#').split() != \
                ['gate', 'master', 'spare', 'x_um', 'y_um', 'distance_um']:
            raise NetlistError(f'{path} does not start with the header of a spare map')
        for number, line in enumerate(text, 2):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != 6:
                raise NetlistError(f'{path}:{number}: unparsed line')
            gate, master, spare = fields[:3]
            if not all(NUMBER.match(value) for value in fields[3:]):
                raise NetlistError(f'{path}:{number}: unparsed line')
            if spare in spares or gate in gates:
                raise NetlistError(f'{path}:{number}: {gate} or {spare} has a row already')
            spares[spare] = (gate, master)
            gates.add(gate)
    return spares


# A file of moved pins holds one INSTANCE/PIN a line, or is a port table
# of the change, whose pin rows name the pins that output ports take.
def read_moved(values, files):
    entries = [(value, 'argument') for value in values]
    for path in files:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.split()
                origin = f'{path}:{number}'
                if not fields or fields[0].startswith('#') or len(fields) == 3 and fields[1] == 'net':
                    continue
                if len(fields) == 1:
                    entries.append((fields[0], origin))
                elif len(fields) == 3 and fields[1] == 'pin':
                    entries.append((fields[2], origin))
                else:
                    raise NetlistError(f'{origin}: unparsed line')
    moved = set()
    for entry, origin in entries:
        instance, slash, pin = entry.rpartition('/')
        if not slash or not instance or not pin or ' ' in entry:
            raise NetlistError(f'{origin}: {entry} is not INSTANCE/PIN')
        moved.add((instance.lstrip('\\'), pin))
    return moved


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.by_rule = defaultdict(list)

    def add(self, rule, message):
        self.by_rule[rule].append(message)

    def count(self):
        return sum(len(messages) for messages in self.by_rule.values())

    def show(self):
        for rule, messages in self.by_rule.items():
            for message in messages[:REPORT_LIMIT]:
                print(f'compare_netlists: fail {message}')
            if len(messages) > REPORT_LIMIT:
                print(f'compare_netlists: fail {len(messages) - REPORT_LIMIT} more of {rule}')


def compare(old, new, spares, moved, directions, findings):
    if old.name != new.name:
        findings.add('modules', f'the block is {old.name} in OLD and {new.name} in NEW')
    if old.header != new.header or old.ports != new.ports:
        for port in sorted(set(old.ports) | set(new.ports)):
            if old.ports.get(port) != new.ports.get(port):
                findings.add('ports', f'port {port} is {old.ports.get(port)} in OLD and {new.ports.get(port)} in NEW')
        if old.header != new.header and set(old.header) == set(new.header):
            findings.add('ports', 'the port order differs')

    # Instances and masters
    for name in sorted(set(old.instances) - set(new.instances)):
        findings.add('removed', f'{name} ({old.instances[name][0]}) is removed')
    for name in sorted(set(new.instances) - set(old.instances)):
        findings.add('added', f'{name} ({new.instances[name][0]}) is added')
    common = [name for name in old.instances if name in new.instances]
    for name in common:
        if old.instances[name][0] != new.instances[name][0]:
            findings.add('masters', f'{name} is {old.instances[name][0]} in OLD and {new.instances[name][0]} in NEW')

    old_assigns = Counter(old.assigns)
    new_assigns = Counter(new.assigns)
    for pair in sorted((old_assigns - new_assigns).elements()):
        findings.add('assigns', f'assign {pair[0]} = {pair[1]} is removed')
    for pair in sorted((new_assigns - old_assigns).elements()):
        findings.add('assigns', f'assign {pair[0]} = {pair[1]} is added')

    # Used spares and their output nets
    spare_outputs = {}
    spare_inputs = []
    for spare, (gate, master) in sorted(spares.items()):
        if spare not in old.instances or spare not in new.instances:
            findings.add('map', f'map row of {gate} names {spare}, which is not in both netlists')
            continue
        if new.instances[spare][0] != master:
            findings.add('map', f'{spare} is {new.instances[spare][0]}, the map gives {master} for {gate}')
            continue
        if master not in directions:
            raise NetlistError(f'the cell models hold no {master}')
        for pin in set(new.instances[spare][1]) - set(directions[master]):
            findings.add('spares', f'{spare}/{pin} is no pin of {master}')
        for pin, kind in directions[master].items():
            net = new.instances[spare][1].get(pin)
            if kind == 'input':
                spare_inputs.append((spare, pin, net))
            elif net is None:
                findings.add('spares', f'{spare}/{pin} of {gate} drives nothing in NEW')
            elif net in spare_outputs:
                findings.add('spares', f'{spare}/{pin} and {"/".join(spare_outputs[net])} both drive {net}')
            else:
                spare_outputs[net] = (spare, pin)

    # Pins
    changed = Counter()
    compared = 0
    moved_by_instance = defaultdict(set)
    for instance, pin in moved:
        moved_by_instance[instance].add(pin)
    for name in common:
        old_pins = old.instances[name][1]
        new_pins = new.instances[name][1]
        if name in spares:
            master = new.instances[name][0]
            for pin in set(old_pins) | set(new_pins):
                if old_pins.get(pin) != new_pins.get(pin):
                    changed[directions.get(master, {}).get(pin, 'other')] += 1
            continue
        exempt = moved_by_instance.get(name, ())
        if old_pins == new_pins and not exempt:
            compared += len(old_pins)
            continue
        for pin in set(old_pins) | set(new_pins):
            before = old_pins.get(pin)
            after = new_pins.get(pin)
            if pin in exempt:
                if before != after:
                    changed['moved'] += 1
                continue
            compared += 1
            if before != after:
                changed['other'] += 1
                findings.add('pins', f'{name}/{pin} is {placed(before)} in OLD and {placed(after)} in NEW')

    # Moved pins
    for instance, pin in sorted(moved):
        if instance in spares:
            findings.add('moved', f'moved pin {instance}/{pin} belongs to a used spare')
            continue
        if instance not in old.instances or instance not in new.instances:
            findings.add('moved', f'moved pin {instance}/{pin} names an instance missing from OLD or NEW')
            continue
        before = old.instances[instance][1].get(pin)
        after = new.instances[instance][1].get(pin)
        if after is None:
            findings.add('moved', f'moved pin {instance}/{pin} is open in NEW')
        elif before == after:
            findings.add('moved', f'moved pin {instance}/{pin} stays on {after}')
        elif after not in spare_outputs:
            findings.add('moved', f'moved pin {instance}/{pin} is on {after}, which no used spare drives')

    # A used spare's output net may reach only moved pins and used spares,
    # and its inputs only nets of OLD or of another used spare.
    old_nets = {net for _, pins in old.instances.values() for net in pins.values()}
    old_nets.update(bit for pair in old.assigns for bit in pair)
    old_nets.update(port_bits(old))
    new_ports = set(port_bits(new))
    loads = Counter()
    for name, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            if net not in spare_outputs or spare_outputs[net] == (name, pin):
                continue
            loads[net] += 1
            if not (name in spares and directions.get(master, {}).get(pin) == 'input'
                    or pin in moved_by_instance.get(name, ())):
                spare, output = spare_outputs[net]
                findings.add('spares', f'{spare}/{output} drives {net}, which reaches {name}/{pin}')
    for net, (spare, pin) in spare_outputs.items():
        if net in new_ports:
            findings.add('spares', f'{spare}/{pin} drives the port {net}')
        elif loads[net] == 0:
            findings.add('spares', f'{spare}/{pin} drives {net}, which has no load')
    for spare, pin, net in spare_inputs:
        if net is None:
            findings.add('spares', f'{spare}/{pin} is open in NEW')
        elif net not in old_nets and net not in spare_outputs:
            findings.add('spares', f'{spare}/{pin} is on {net}, which neither OLD nor a used spare drives')

    return len(common), compared, changed


def placed(net):
    return 'open' if net is None else f'on {net}'


def port_bits(module):
    for name, (_, bounds) in module.ports.items():
        if bounds is None:
            yield name
        else:
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                yield f'{name}[{index}]'


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('old', help='netlist before the change')
    parser.add_argument('new', help='netlist after the change')
    parser.add_argument('--map', required=True, help='spare map of the change')
    parser.add_argument('--cells', required=True, help='cell models, for the pin directions of the spares')
    parser.add_argument('--moved', action='append', default=[], metavar='INSTANCE/PIN',
                        help='pin moved onto a net of a used spare')
    parser.add_argument('--moved-file', action='append', default=[],
                        help='file of moved pins, one INSTANCE/PIN a line, or a port table of the change')
    arguments = parser.parse_args()

    try:
        spares = read_map(arguments.map)
        moved = read_moved(arguments.moved, arguments.moved_file)
        directions = read_directions(arguments.cells)
        old = read_netlist(arguments.old)
        new = read_netlist(arguments.new)
        for label, path, module in (('OLD', arguments.old, old), ('NEW', arguments.new, new)):
            print(f'compare_netlists: {label} {path}, {module.name}, {len(module.instances)} instances, '
                  f'{len(module.assigns)} assigned bits')
        print(f'compare_netlists: {len(spares)} used spares in {arguments.map}, {len(moved)} moved pins')
        findings = Findings()
        instances, pins, changed = compare(old, new, spares, moved, directions, findings)
    except (NetlistError, OSError) as error:
        print(f'compare_netlists: ERROR cannot compare, {error}')
        print('compare_netlists: FAIL')
        sys.exit(2)

    findings.show()
    print(f'compare_netlists: {instances} instances compared, {pins} pins compared')
    print(f'compare_netlists: {sum(changed.values())} pins changed, '
          f'{changed["input"]} inputs and {changed["output"]} outputs of used spares, '
          f'{changed["moved"]} moved pins, {changed["other"]} other pins')
    if findings.count():
        print(f'compare_netlists: FAIL, {findings.count()} differences')
        sys.exit(1)
    print('compare_netlists: PASS')


if __name__ == '__main__':
    main()
