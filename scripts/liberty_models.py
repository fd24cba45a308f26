#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py
# Zero-delay cell models from Liberty for gate-level simulation
# ----------------------------------------------------------------------
"""Verilog models of the cells of Liberty files, in zero delay."""

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------

GROUP_OPEN       = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_liberty(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(path):
    """Cells of one Liberty file with their pins, ff, latch and gate role."""
    cells = {}
    stack = []
    cell = None
    group = None
    with open_liberty(path) as text:
        for line in text:
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = {'name': argument, 'pins': {}, 'order': [],
                            'ff': None, 'latch': None, 'gate': None}
                    cells[argument] = cell
                    group = None
                elif cell is not None and len(stack) == 3:
                    if kind == 'pin':
                        group = {'name': argument}
                        cell['pins'][argument] = group
                        cell['order'].append(argument)
                    elif kind in ('ff', 'latch'):
                        names = [name.strip().strip('"') for name in argument.split(',')]
                        group = {'state': names[0], 'inverse': names[1]}
                        cell[kind] = group
                    else:
                        group = None
                line = line[opened.end():]
            elif cell is not None and group is not None and len(stack) == 3:
                attribute = SIMPLE_ATTRIBUTE.match(line)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()
            elif cell is not None and len(stack) == 2:
                attribute = SIMPLE_ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == 'clock_gating_integrated_cell':
                    cell['gate'] = attribute.group(2).strip()
            for character in line:
                if character == '{':
                    stack.append('')
                elif character == '}':
                    closed = stack.pop()
                    if closed == 'cell':
                        cell = None
                    if len(stack) == 2:
                        group = None
    return cells


# ----------------------------------------------------------------------
# Function translation
# ----------------------------------------------------------------------
# Liberty writes NOT as '!' or a trailing quote, AND as '*', '&' or a
# space, OR as '+' or '|', and XOR as '^'.

def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_01(!]', token)
        if previous is not None and operand_start and (re.match(r"[\w)']", previous)):
            output.append('&')
        if token == '!':
            output.append('~')
        elif token == "'":
            operand = output.pop()
            if operand == ')':
                depth = 0
                group = [')']
                while True:
                    item = output.pop()
                    group.insert(0, item)
                    depth += item == ')'
                    depth -= item == '('
                    if item == '(' and depth == 0:
                        break
                output.append('~' + ''.join(group))
            else:
                output.append('~' + operand)
        elif token in ('*', '&'):
            output.append('&')
        elif token in ('+', '|'):
            output.append('|')
        elif token == '1':
            output.append("1'b1")
        elif token == '0':
            output.append("1'b0")
        else:
            output.append(token)
        previous = token
    return ' '.join(output)


# ----------------------------------------------------------------------
# Model writing
# ----------------------------------------------------------------------

# Registers and latches update with nonblocking assignments, so that a
# clock passing through buffers, muxes or clock gates in zero delay never
# races the data of the next register. A clock gate is built from its pin
# roles, because its statetable is not read.

def write_cell(cell, out):
    pins = cell['order']
    signal_pins = [pin for pin in pins if cell['pins'][pin].get('direction') in ('input', 'output')]
    out.write(f"module {cell['name']} ({', '.join(signal_pins)});\n")
    for pin in signal_pins:
        out.write(f"    {cell['pins'][pin]['direction']} {pin};\n")

    ff = cell['ff']
    latch = cell['latch']
    if ff:
        state, inverse = ff['state'], ff['inverse']
        out.write(f"    reg {state};\n    wire {inverse} = ~{state};\n")
        out.write(f"    wire clocked = {verilog_expression(ff['clocked_on'])};\n")
        out.write(f"    wire next = {verilog_expression(ff['next_state'])};\n")
        events = ['posedge clocked']
        clear = ff.get('clear')
        preset = ff.get('preset')
        if clear:
            out.write(f"    wire clear = {verilog_expression(clear)};\n")
            events.append('posedge clear')
        if preset:
            out.write(f"    wire preset = {verilog_expression(preset)};\n")
            events.append('posedge preset')
        out.write(f"    always @({' or '.join(events)})\n")
        both = ff.get('clear_preset_var1', 'L')
        if clear and preset:
            out.write(f"        if (clear && preset) {state} <= 1'b{1 if both == 'H' else 0};\n")
            out.write(f"        else if (clear) {state} <= 1'b0;\n")
            out.write(f"        else if (preset) {state} <= 1'b1;\n")
            out.write(f"        else {state} <= next;\n")
        elif clear:
            out.write(f"        if (clear) {state} <= 1'b0;\n        else {state} <= next;\n")
        elif preset:
            out.write(f"        if (preset) {state} <= 1'b1;\n        else {state} <= next;\n")
        else:
            out.write(f"        {state} <= next;\n")
    elif latch:
        state, inverse = latch['state'], latch['inverse']
        out.write(f"    reg {state};\n    wire {inverse} = ~{state};\n")
        out.write(f"    wire open = {verilog_expression(latch['enable'])};\n")
        out.write(f"    wire data = {verilog_expression(latch['data_in'])};\n")
        out.write(f"    always @(open or data)\n        if (open) {state} <= data;\n")
    elif cell['gate']:
        if cell['gate'] != 'latch_posedge_precontrol':
            raise SystemExit(f"liberty_models: {cell['name']}: clock gate kind {cell['gate']} is not modelled")
        roles = {}
        for pin in signal_pins:
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin',
                         'clock_gate_test_pin', 'clock_gate_out_pin'):
                if cell['pins'][pin].get(role) == 'true':
                    roles[role] = pin
        clock = roles['clock_gate_clock_pin']
        enable = roles['clock_gate_enable_pin']
        test = roles['clock_gate_test_pin']
        output = roles['clock_gate_out_pin']
        out.write("    reg IQ;\n")
        out.write(f"    always @({clock} or {enable} or {test})\n")
        out.write(f"        if (!{clock}) IQ <= {enable} | {test};\n")
        out.write(f"    assign {output} = {clock} & IQ;\n")
        out.write("endmodule\n\n")
        return

    for pin in signal_pins:
        attributes = cell['pins'][pin]
        if attributes['direction'] != 'output':
            continue
        function = attributes.get('function') or attributes.get('state_function')
        if function is None:
            raise SystemExit(f"liberty_models: {cell['name']}.{pin} has no function")
        out.write(f"    assign {pin} = {verilog_expression(function)};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--empty', action='append', default=[],
                        help='physical cell without a Liberty view')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path).items():
            cells.setdefault(name, cell)
    if not cells:
        sys.exit('liberty_models: no cells read')

    with open(arguments.output, 'w') as out:
        out.write('// Generated by scripts/liberty_models.py from:\n')
        for path in arguments.liberty:
            out.write(f'//   {path}\n')
        out.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            write_cell(cells[name], out)
        for name in arguments.empty:
            out.write(f'module {name};\nendmodule\n\n')
    print(f'liberty_models: {len(cells)} cells written to {arguments.output}')


if __name__ == '__main__':
    main()
