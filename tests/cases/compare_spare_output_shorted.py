#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_spare_output_shorted.py
# Used spare's output net merged with a live net
# ----------------------------------------------------------------------
"""Writes a copy of a netlist in which the first used spare output net
that reaches a moved pin is merged with the net of another pin of the
moved pin's instance."""

import re
import sys

INSTANCE   = re.compile(r'^ *(\S+) +(\\\S+ |\S+) *\((.*?)\);$', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s{}]+)\s*\)')

source, copy = sys.argv[1:]
with open(source) as text:
    netlist = text.read()

blocks = [(match, dict(CONNECTION.findall(match.group(3)))) for match in INSTANCE.finditer(netlist)]
spare_nets = {pins[pin] for match, pins in blocks if match.group(2).startswith('spare_')
              for pin in ('Y', 'QN') if pin in pins}
found = next(((match, pins, pin) for match, pins in blocks if not match.group(2).startswith('spare_')
              for pin, net in pins.items() if net in spare_nets), None)
if found is None:
    sys.exit(f'compare_spare_output_shorted: no pin on a spare output in {source}')
match, pins, moved = found
live = next((net for pin, net in pins.items() if pin != moved and net not in spare_nets), None)
if live is None:
    sys.exit(f'compare_spare_output_shorted: {match.group(2)} has no other net')

spare_net = re.compile(r'\(\s*' + re.escape(pins[moved].strip()) + r'\s*\)')
with open(copy, 'w') as text:
    text.write(spare_net.sub(lambda _: f'({live})', netlist))
