#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_moved_pin_off_spare.py
# Moved pin put on another net of its instance
# ----------------------------------------------------------------------
"""Writes a copy of a netlist in which the first pin found on a used
spare's output net takes the net of another pin of its instance."""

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
    sys.exit(f'compare_moved_pin_off_spare: no pin on a spare output in {source}')
match, pins, moved = found
other = next((net for pin, net in pins.items() if pin != moved and net not in spare_nets), None)
if other is None:
    sys.exit(f'compare_moved_pin_off_spare: {match.group(2)} has no other net')

connection = re.compile(r'\.' + moved + r'\(\s*' + re.escape(pins[moved].strip()) + r'\s*\)')
block = connection.sub(lambda _: f'.{moved}({other})', match.group(0), count=1)
with open(copy, 'w') as text:
    text.write(netlist[:match.start()] + block + netlist[match.end():])
