#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import shlex
import sys
from pathlib import Path

NAME = "derate_liberty"
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')
VALUES = re.compile(r"^\s*values\s*\(")
TOKEN = re.compile(r'/\*|\*/|["{}]')
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{")
DELAY_TABLES = ("cell_rise", "cell_fall")


class DerateError(Exception):
    pass


def read_derates(sdc, side):
    """The block's cell delay derates of one side: the design's factor and [(library, cell, factor)].

    Only what a Liberty copy can carry is accepted. A line with -rise, -fall, -clock, -data or
    -cell_check, or one on instances, stops the generator, since the copies would then time the
    block other than its constraints do. Lines on net delays alone are left out, because the
    copies scale cell delays only.
    """
    design = None
    cells = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text.startswith("set_timing_derate"):
            continue
        where = f"{sdc} line {number}"
        objects = None
        found = re.match(r"^(.*?)\s*\[get_lib_cells\s+(\{[^}]*\}|\S+)\]$", text)
        if found:
            text, objects = found.group(1), found.group(2).strip("{}").split()
        elif "[" in text:
            raise DerateError(f"{where}: only lib cells can be derated in the Liberty copies: '{line.strip()}'")
        words = shlex.split(text)[1:]
        flags = {word for word in words if word.startswith("-")}
        values = [word for word in words if not word.startswith("-")]
        unsupported = flags - {"-early", "-late", "-cell_delay", "-net_delay"}
        if unsupported or len(values) != 1 or len(flags & {"-early", "-late"}) != 1:
            raise DerateError(f"{where}: cannot be carried by the Liberty copies: '{line.strip()}'")
        if f"-{side}" not in flags:
            continue
        if "-net_delay" in flags and "-cell_delay" not in flags:
            continue
        factor = float(values[0])
        if objects is None:
            design = factor
        else:
            for pattern in objects:
                library, _, cell = pattern.rpartition("/")
                cells.append((library or "*", cell, factor))
    if design is None:
        raise DerateError(f"{sdc}: no set_timing_derate -{side} on the design")
    return design, cells


def cell_factor(library, cell, design, cells):
    factor = design
    for library_pattern, cell_pattern, value in cells:
        if fnmatch.fnmatchcase(library, library_pattern) and fnmatch.fnmatchcase(cell, cell_pattern):
            factor = value
    return factor


def scale_values(text, factor):
    def scale_string(quoted):
        scaled = NUMBER.sub(lambda number: format(float(number.group(0)) * factor, ".7g"), quoted.group(1))
        return f'"{scaled}"'
    return QUOTED.sub(scale_string, text)


def brace_change(line, state):
    """Net count of braces on a line outside comments and strings, and the state at its end.

    A string can run over several lines (a statetable's table), so the state carries over.
    """
    depth = 0
    for token in TOKEN.findall(line):
        if state == "comment":
            if token == "*/":
                state = None
        elif state == "string":
            if token == '"':
                state = None
        elif token == "/*":
            state = "comment"
        elif token == '"':
            state = "string"
        elif token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
    return depth, state


def derate_file(lines, design, cells, suffix):
    """The Liberty lines with the values of every cell_rise and cell_fall table scaled by the
    factor of its cell, and the count of scaled tables per factor. The library's name takes the
    suffix, because OpenSTA warns of a second library by the same name."""
    out = []
    counts = {}
    depth = 0
    state = None
    library = None
    cell = None
    cell_depth = None
    table = None
    table_depth = None
    table_values = 0
    values = []
    for number, line in enumerate(lines, 1):
        where = f"line {number}"

        # Values of a delay table
        if values or (table is not None and state is None and VALUES.match(line)):
            values.append(line)
            text = "".join(values)
            if text.count("(") == text.count(")"):
                if "{" in text or "}" in text:
                    raise DerateError(f"{where}: cannot parse the values of {table} of cell {cell}")
                factor = cell_factor(library, cell, design, cells)
                out.append(scale_values(text, factor))
                counts[factor] = counts.get(factor, 0) + 1
                table_values += 1
                values = []
            continue

        # Groups
        group = GROUP.match(line) if state is None else None
        if group:
            kind, name = group.groups()
            if kind == "library" and depth == 0:
                library = name
                line = line.replace(name, f"{name}_{suffix}", 1)
            elif kind == "cell" and depth == 1:
                cell = name
                cell_depth = depth
            elif kind in DELAY_TABLES:
                if cell is None or table is not None or "values" in line:
                    raise DerateError(f"{where}: cannot parse {kind}: '{line.strip()}'")
                table = kind
                table_depth = depth
                table_values = 0
        change, state = brace_change(line, state)
        depth += change
        if table is not None and depth <= table_depth:
            if table_values != 1:
                raise DerateError(f"{where}: {table} of cell {cell} has {table_values} values tables")
            table = None
        if cell is not None and depth <= cell_depth:
            cell = None
        out.append(line)

    if values or table is not None:
        raise DerateError("the file ends inside a delay table")
    if depth != 0 or state is not None:
        raise DerateError(f"the file ends with {depth} groups open")
    if not counts:
        raise DerateError("no cell_rise or cell_fall table to scale")
    return out, counts


def open_liberty(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of Liberty files with the cell_rise and cell_fall tables scaled by "
        "the block's early or late cell delay derate, as set_timing_derate would time them. "
        "Transition and constraint tables stay as they are.")
    parser.add_argument("sdc", help="constraints that hold the block's set_timing_derate lines")
    parser.add_argument("side", choices=("early", "late"))
    parser.add_argument("output", help="folder for the copies, under the build folder")
    parser.add_argument("liberty", nargs="+", help="Liberty files, plain or gzip")
    args = parser.parse_args()

    output = Path(args.output)
    sources = [Path(name) for name in args.liberty]
    totals = {}
    try:
        design, cells = read_derates(args.sdc, args.side)
        missing = [str(source) for source in sources if not source.is_file()]
        if missing:
            raise DerateError(f"no such Liberty file: {', '.join(missing)}")
        output.mkdir(parents=True, exist_ok=True)
        for source in sources:
            with open_liberty(source) as handle:
                lines = handle.readlines()
            try:
                out, counts = derate_file(lines, design, cells, args.side)
            except DerateError as error:
                raise DerateError(f"{source}: {error}")

            # Written aside and renamed, so that a failed run leaves no partial copy.
            name = source.name.removesuffix(".gz")
            partial = output / (name + ".partial")
            partial.write_text("".join(out))
            os.replace(partial, output / name)
            for factor, count in counts.items():
                totals[factor] = totals.get(factor, 0) + count
    except (OSError, ValueError, DerateError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        print(f"{NAME}: FAIL", file=sys.stderr)
        return 1

    scaled = ", ".join(f"{count} x{factor:g}" for factor, count in sorted(totals.items()))
    print(f"{NAME}: {len(sources)} {args.side} copies in {output}, delay tables {scaled}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
