#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_wires.py
# A net's wires taken off the pins it lost
# ----------------------------------------------------------------------
"""Copies a DEF and takes each net that lost pins off them: the via to a
lost pin goes, and then every wire, via and patch of the net that leads
nowhere else, layer by layer, as long as it lies on the change's layers.
What the net keeps stands as it was drawn.

    cut_wires.py IN.def CUT_PINS KEPT_PINS OUT.def LAYER ...

CUT_PINS has a line 'NET X1 Y1 X2 Y2 INSTANCE/PIN' for each lost pin,
KEPT_PINS a line 'NET LAYER X1 Y1 X2 Y2' for each layer of each pin
that such a net keeps, and the layers are those that the change may
rewire, such as M1 to M5.
"""

import re
import sys

source, cut_file, kept_file, copy = sys.argv[1:5]
change_layers = set(sys.argv[5:])
if not change_layers:
    sys.exit('cut_wires: fail, no layers given')

cuts = {}
for line in open(cut_file):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 6:
        sys.exit(f'cut_wires: fail, cannot read the cut line {line.strip()!r}')
    net, x1, y1, x2, y2, pin = fields
    cuts.setdefault(net, []).append((int(x1), int(y1), int(x2), int(y2), pin))

kept_pins = {}
for line in open(kept_file):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 6:
        sys.exit(f'cut_wires: fail, cannot read the kept pin line {line.strip()!r}')
    net, layer, x1, y1, x2, y2 = fields
    kept_pins.setdefault(net, []).append((layer, int(x1), int(y1), int(x2), int(y2)))

ENTRY   = re.compile(r'^(\s*)(\+ ROUTED|NEW) (M\d+) (.*?)\s*(;?)\s*$')
SEGMENT = re.compile(r'^\( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)$')
VIA     = re.compile(r'^\( (\d+) (\d+) \) (VIA(\d)(\d))$')
PATCH   = re.compile(r'^\( (\d+) (\d+) \) RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)$')
NET     = re.compile(r'^\s*- (\S+) ')


def parse(layer, body):
    """One routing entry as (kind, layers, points), or None if its form is not known."""
    match = SEGMENT.match(body)
    if match:
        x1, y1, x2, y2 = match.groups()
        start = (int(x1), int(y1))
        end = (start[0] if x2 == '*' else int(x2), start[1] if y2 == '*' else int(y2))
        return ('segment', {layer}, (start, end))
    match = VIA.match(body)
    if match:
        x, y, name, bottom, top = match.groups()
        return ('via', {f'M{bottom}', f'M{top}'}, ((int(x), int(y)),))
    match = PATCH.match(body)
    if match:
        return ('patch', {layer}, ((int(match.group(1)), int(match.group(2))),))
    return None


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def in_box(point, box):
    x1, y1, x2, y2, pin = box
    return x1 <= point[0] <= x2 and y1 <= point[1] <= y2


# A patch fills a via's or a wire end's enclosure and joins nothing
def touches(entry, other, layer, point):
    kind, layers, points = other
    if layer not in layers or kind == 'patch':
        return False
    if kind == 'segment':
        return on_segment(point, points)
    return point == points[0]


def prune(net, entries):
    """Indexes of the entries to drop: vias on lost pins, then dangling ends."""
    boxes = cuts[net]
    dropped = set()
    lost = {}
    for index, (line, entry) in enumerate(entries):
        if entry and entry[0] == 'via' and 'M1' in entry[1] and any(in_box(entry[2][0], box) for box in boxes):
            dropped.add(index)
            pin = next(box[4] for box in boxes if in_box(entry[2][0], box))
            lost[pin] = lost.get(pin, 0) + 1
    changed = True
    while changed:
        changed = False
        for index, (line, entry) in enumerate(entries):
            if index in dropped or entry is None:
                continue
            kind, layers, points = entry
            if not layers <= change_layers | {'M1'}:
                continue
            ends = [(layer, point) for point in points for layer in layers]
            if kind == 'segment':
                ends = [(next(iter(layers)), point) for point in points]
            dangling = False
            for layer, point in ends:
                if any(pin_layer == layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                       for pin_layer, x1, y1, x2, y2 in kept_pins.get(net, ())):
                    continue
                joined = any(touches(entry, other, layer, point)
                             for other_index, (other_line, other) in enumerate(entries)
                             if other_index != index and other_index not in dropped and other is not None)
                if not joined:
                    dangling = True
            if dangling:
                dropped.add(index)
                changed = True
    return dropped, lost


lines = open(source).read().split('\n')
output = []
index = 0
report = []
while index < len(lines):
    line = lines[index]
    match = NET.match(line)
    if not match or match.group(1) not in cuts:
        output.append(line)
        index += 1
        continue
    net = match.group(1)
    block = [line]
    index += 1
    while not block[-1].rstrip().endswith(';'):
        block.append(lines[index])
        index += 1
    head = []
    entries = []
    for text in block:
        entry = ENTRY.match(text)
        if entry:
            entries.append((text, parse(entry.group(3), entry.group(4))))
        elif entries:
            sys.exit(f'cut_wires: fail, cannot read a line of net {net}: {text.strip()!r}')
        else:
            head.append(text)
    dropped, lost = prune(net, entries)
    for box in cuts[net]:
        if box[4] not in lost:
            sys.exit(f'cut_wires: fail, no via of {net} stands on its lost pin {box[4]}')
    kept = [text for number, (text, entry) in enumerate(entries) if number not in dropped]
    # A net whose wires all led to the lost pins keeps none, and the
    # router draws it anew
    if not kept:
        head[-1] = head[-1].rstrip() + ' ;'
    routed = False
    for number, text in enumerate(kept):
        body = ENTRY.match(text)
        indent, kind, layer, rest = body.group(1), body.group(2), body.group(3), body.group(4)
        prefix = '+ ROUTED' if not routed else 'NEW'
        routed = True
        end = ' ;' if number == len(kept) - 1 else ''
        kept[number] = f'{indent}{prefix} {layer} {rest}{end}'
    output.extend(head)
    output.extend(kept)
    layers = {}
    for number in dropped:
        for layer in entries[number][1][1] if entries[number][1] else ():
            layers[layer] = layers.get(layer, 0) + 1
    report.append(f'cut_wires: {net} off {len(cuts[net])} pins, {len(dropped)} of {len(entries)} entries dropped'
                  f' ({", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))})')

if len(report) != len(cuts):
    missing = sorted(set(cuts) - {line.split()[1] for line in report})
    sys.exit(f'cut_wires: fail, nets not found in the DEF: {", ".join(missing)}')
print('\n'.join(report))
open(copy, 'w').write('\n'.join(output))
