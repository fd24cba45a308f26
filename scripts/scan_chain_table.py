#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_table.py
# Scan chain trace of a netlist against the chain list
# ----------------------------------------------------------------------
"""Scan chains of a flat netlist traced against the chain list."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SCAN_MASTER     = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_\w+$')
BUFFER_MASTER   = re.compile(r'^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$')
INVERTER_MASTER = re.compile(r'^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$')

INSTANCE   = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def plain_name(name):
    return name.strip().lstrip('\\').replace('\\', '')


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def read_netlist(path):
    """Instances as name -> (master, {pin: net}) and net -> [(instance, pin)]."""
    instances = {}
    loads = defaultdict(list)
    keywords = ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign')
    statement = ''
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not statement and (not stripped or stripped.startswith(('//', '/*'))):
                continue
            statement += line
            if not stripped.endswith(';') and stripped != 'endmodule':
                continue
            current, statement = statement, ''
            head = current.split(None, 1)[0]
            if head in keywords:
                if head == 'assign':
                    raise SystemExit(f'scan_chain_table: assignments are not traced: {current.strip()}')
                continue
            match = INSTANCE.match(current)
            if not match:
                raise SystemExit(f'scan_chain_table: unparsed statement: {current.strip()[:120]}')
            master, name, body = match.groups()
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            name = plain_name(name)
            instances[name] = (master, pins)
    for name, (master, pins) in instances.items():
        if SCAN_MASTER.match(master):
            loads[pins.get('SI', '')].append((name, 'SI'))
        elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            loads[pins.get('A', '')].append((name, 'A'))
    return instances, loads


def read_chain_list(path):
    chains = defaultdict(list)
    domains = {}
    lengths = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ['chain', 'domain', 'length', 'register']:
            raise SystemExit(f'scan_chain_table: unexpected header in {path}: {header}')
        for number, line in enumerate(text, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                raise SystemExit(f'scan_chain_table: {path}:{number}: unparsed line')
            chain = int(fields[0])
            domains[chain] = fields[1]
            lengths[chain] = int(fields[2])
            chains[chain].append(plain_name(fields[3]))
    return chains, domains, lengths


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def reach(net, polarity, instances, loads):
    """Scan inputs and nets reached from net through buffers and inverters."""
    registers = []
    nets = []
    frontier = [(net, polarity)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append((current, inverted))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == 'SI':
                registers.append((name, inverted))
            elif 'Y' in pins:
                flip = 1 if INVERTER_MASTER.match(master) else 0
                frontier.append((pins['Y'], inverted ^ flip))
    return registers, nets


# A chain is followed from scan_in[i] through buffers and inverters to
# the SI pin of the next scan register, and on from its QN, which
# inverts, until scan_out[i]. The registers found must be those of the
# chain list, in its order.

def trace_chain(chain, instances, loads, limit, chain_nets):
    net = f'scan_in[{chain}]'
    polarity = 0
    members = []
    while True:
        registers, nets = reach(net, polarity, instances, loads)
        chain_nets.update(name for name, _ in nets)
        ports = [(name, inverted) for name, inverted in nets if name.startswith('scan_out[')]
        if len(registers) > 1:
            names = ', '.join(name for name, _ in registers[:3])
            return members, None, f'fans out to {len(registers)} scan inputs ({names})'
        if registers:
            if ports:
                return members, None, f'reaches {ports[0][0]} and a scan input at once'
            name, inverted = registers[0]
            members.append(name)
            if len(members) > limit:
                return members, None, 'loops'
            net = instances[name][1].get('QN')
            if net is None:
                return members, None, f'{name} has no QN connection'
            polarity = inverted ^ 1
            continue
        if len(ports) != 1 or ports[0][0] != f'scan_out[{chain}]':
            found = ', '.join(name for name, _ in ports) or 'no scan output'
            return members, None, f'ends at {found} after {len(members)} registers'
        return members, ports[0][1], ''


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('chain_list')
    parser.add_argument('--chains', type=int, default=32)
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--spare', action='append', default=[],
                        help='pattern of spare registers, which lie on no chain')
    arguments = parser.parse_args()

    instances, loads = read_netlist(arguments.netlist)
    listed, domains, lengths = read_chain_list(arguments.chain_list)
    scanned = sum(1 for master, _ in instances.values() if SCAN_MASTER.match(master))
    if sorted(listed) != list(range(arguments.chains)):
        sys.exit(f'scan_chain_table: the chain list holds chains {sorted(listed)}')

    spares = {name for name, (master, _) in instances.items()
              if SCAN_MASTER.match(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.spare)}

    failures = 0
    rows = []
    traced_members = {}
    chain_nets = {}
    for chain in range(arguments.chains):
        chain_nets[chain] = set()
        members, inverted, problem = trace_chain(chain, instances, loads, scanned, chain_nets[chain])
        traced_members[chain] = members
        if not problem and len(listed[chain]) != lengths[chain]:
            problem = f'lists {len(listed[chain])} registers under length {lengths[chain]}'
        if not problem and members != listed[chain]:
            index = next((i for i, (a, b) in enumerate(zip(members, listed[chain])) if a != b),
                         min(len(members), len(listed[chain])))
            found = members[index] if index < len(members) else 'the end'
            expected = listed[chain][index] if index < len(listed[chain]) else 'the end'
            problem = f'link {index} is {found}, the chain list has {expected}'
        if problem:
            failures += 1
            print(f'scan_chain_table: chain {chain} ({domains.get(chain)}): {problem}')
        rows.append((chain, domains[chain], len(members), inverted or 0))

    # Spare registers stand apart: none may be listed on a chain or have
    # its SI or QN on a net that a chain passes, and each is left out of
    # the count that the chains must cover.
    before_spares = failures
    on_chains = {member for chain in range(arguments.chains) for member in listed[chain]}
    for name in sorted(spares & on_chains):
        failures += 1
        print(f'scan_chain_table: spare register {name} is listed on a chain')
    for name in sorted(spares):
        pins = instances[name][1]
        for chain in range(arguments.chains):
            joined = [pin for pin in ('SI', 'QN') if pins.get(pin) in chain_nets[chain]]
            if joined:
                failures += 1
                print(f'scan_chain_table: spare register {name} is traced on chain {chain} at {" and ".join(joined)}')
    if spares and failures == before_spares:
        print(f'scan_chain_table: {len(spares)} spare scan registers, on no chain')

    traced = sum(1 for chain in range(arguments.chains) for name in traced_members[chain] if name not in spares)
    print(f'scan_chain_table: {traced} of {scanned - len(spares)} scan registers traced in {arguments.chains} chains')
    if traced != scanned - len(spares):
        failures += 1
        print(f'scan_chain_table: {scanned - len(spares) - traced} scan registers lie on no chain')
    if failures:
        sys.exit(f'scan_chain_table: fail, {failures} problems')

    lengths = [str(length) for _, _, length, _ in rows]
    inversions = [str(inverted) for _, _, _, inverted in rows]
    domain_names = [f'"{domain}"' for _, domain, _, _ in rows]
    with open(arguments.output, 'w') as out:
        out.write('// Generated by scripts/scan_chain_table.py from\n')
        out.write(f'// {arguments.netlist} and {arguments.chain_list}\n\n')
        out.write('package scan_chain_table_pkg;\n\n')
        out.write(f'    localparam int CHAIN_COUNT = {arguments.chains};\n\n')
        for kind, name, values in (('int', 'CHAIN_LENGTH', lengths),
                                   ('bit', 'CHAIN_INVERTED', inversions),
                                   ('string', 'CHAIN_DOMAIN', domain_names)):
            lines = [', '.join(values[start:start + 8]) for start in range(0, len(values), 8)]
            out.write(f"    localparam {kind} {name} [CHAIN_COUNT] = '{{\n")
            out.write('        ' + ',\n        '.join(lines) + '\n    };\n\n')
        out.write('endpackage\n')
    print(f'scan_chain_table: {arguments.output} written')


if __name__ == '__main__':
    main()
