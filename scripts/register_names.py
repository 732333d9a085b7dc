#!/usr/bin/env python3
"""Compares the register instances of a synthesized netlist with those of a layout's netlist.

    register_names.py SYNTH.v LAYOUT.v [--added REGEX]

SYNTH.v is Yosys's hierarchical netlist of the level (one module a unit, as flow/stages/synth.tcl
writes it), LAYOUT.v the flat netlist that OpenROAD writes. Registers are instances of flops,
latches and clock gates. Their full names are built as OpenROAD links the synthesized netlist,
with '/' between levels. Registers that the layout flow adds (scan lock-ups, say) are matched by
--added and left out of the layout's side. Prints each name found on one side only and exits 1
if there is any, 2 if a netlist can't be read.
"""
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}


def name(text):
    return text[1:] if text.startswith('\\') else text


def modules(path):
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('module '):
                current = name(line.split()[1].split('(')[0])
                found[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found[current].append((name(match.group(1)), name(match.group(2))))
    return found


def synth_registers(path, top):
    table = modules(path)
    if top not in table:
        raise ValueError(f'no module {top} in {path}')
    registers = set()

    def walk(module, prefix):
        for cell, instance in table[module]:
            full = prefix + instance
            if cell in table:
                walk(cell, full + '/')
            elif REGISTER.match(cell):
                registers.add(full)

    walk(top, '')
    return registers


def layout_registers(path, added):
    registers = set()
    table = modules(path)
    if len(table) != 1:
        raise ValueError(f'{path} holds {len(table)} modules, not one flat module')
    for cell, instance in next(iter(table.values())):
        if REGISTER.match(cell) and not (added and added.search(instance)):
            registers.add(instance)
    return registers


def main(argv):
    args = argv[1:]
    added = None
    if '--added' in args:
        at = args.index('--added')
        added = re.compile(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    synth_path, layout_path = args
    try:
        layout = layout_registers(layout_path, added)
        top = next(iter(modules(layout_path)))
        synth = synth_registers(synth_path, top)
    except (OSError, ValueError, StopIteration) as error:
        print(f'register_names: {error}')
        return 2
    if not synth or not layout:
        print(f'register_names: no registers read ({len(synth)} in {synth_path}, {len(layout)} in {layout_path})')
        return 2
    only_synth = sorted(synth - layout)
    only_layout = sorted(layout - synth)
    for entry in only_synth:
        print(f'only in the synthesis: {entry}')
    for entry in only_layout:
        print(f'only in the layout: {entry}')
    print(f'register_names: {len(synth)} registers in the synthesis, {len(layout)} in the layout, '
          f'{len(only_synth)} only in the synthesis, {len(only_layout)} only in the layout')
    return 1 if only_synth or only_layout else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
