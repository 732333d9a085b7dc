#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

NAME = "kit_update_rules"
SCALE_FILE = Path(__file__).resolve().parent.parent / "flow" / "lib" / "kit_update.tcl"
SCALED_LAYERS = range(1, 8)

# OpenRCX pattern rules. A section header names its wire's own layer first, so "Metal 4 OVER 2",
# "Metal 4 UNDER 6", "Metal 4 DIAGUNDER 5" and "Metal 4 OVER 1 UNDER 5" all describe a wire on M4
# beside other layers. A row of their tables holds spacing, coupling, fringe and resistance, and
# the last row of a table is the total capacitance in the fringe column. RESOVER tables hold
# resistance alone and stay as they are.
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
TABLE = re.compile(r"^DIST count (\d+) width \S+( diag_width \S+ diag_dist \S+)?$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


class RulesError(Exception):
    pass


def read_scale():
    """Capacitance factors of M1-M4 and M5-M7, as the placement RC takes them."""
    text = SCALE_FILE.read_text()
    found = re.search(rf"^set kit_update_scale \{{({NUMBER}) ({NUMBER})\}}$", text, re.MULTILINE)
    if not found:
        raise RulesError(f"no kit_update_scale in {SCALE_FILE}")
    return float(found.group(1)), float(found.group(2))


def layer_scale(layer, low, high):
    if layer <= 4:
        return low
    if layer <= 7:
        return high
    return 1.0


def scale_rules(lines, low, high):
    """The lines with every capacitance of a wire on M1-M7 scaled, and the rows scaled per layer."""
    out = []
    rows = {layer: 0 for layer in SCALED_LAYERS}
    layer = None
    capacitance = False
    rows_left = None
    density_open = False
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        where = f"line {number}"

        # Rows of a table
        if rows_left is not None:
            if text == "END DIST":
                if rows_left:
                    raise RulesError(f"{where}: table ends {rows_left} rows short")
                rows_left = None
                out.append(line)
                continue
            row = ROW.match(text.strip())
            if rows_left == 0 or not row:
                raise RulesError(f"{where}: cannot parse as a table row of Metal {layer}: '{text}'")
            rows_left -= 1
            if capacitance:
                spacing, coupling, fringe, resistance = row.groups()
                factor = layer_scale(layer, low, high)
                coupling = f"{float(coupling) * factor:g}"
                fringe = f"{float(fringe) * factor:g}"
                out.append(f"{spacing} {coupling} {fringe} {resistance}\n")
                if layer in rows:
                    rows[layer] += 1
            else:
                out.append(line)
            continue

        # Sections and table headers
        section = SECTION.match(text)
        if section:
            layer = int(section.group(1))
            capacitance = section.group(2) != "RESOVER"
        elif text.startswith("DensityModel"):
            density_open = True
        elif text.startswith("END DensityModel"):
            density_open = False
        elif text.startswith("DIST"):
            table = TABLE.match(text)
            if not table or layer is None:
                raise RulesError(f"{where}: cannot parse as a table header: '{text}'")
            rows_left = int(table.group(1))
        out.append(line)

    if rows_left is not None:
        raise RulesError(f"the file ends inside a table of Metal {layer}")
    missing = [f"M{layer}" for layer, count in rows.items() if count == 0]
    if missing:
        raise RulesError(f"no capacitance table for {', '.join(missing)}")
    if density_open:
        raise RulesError("the file ends inside a density model")
    return out, rows


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit update's extraction rules: the kit's OpenRCX rules with the "
        "capacitance of wires on M1-M4 and M5-M7 scaled, resistance unchanged.")
    parser.add_argument("rules", help="the kit's rules, $PLATFORM_DIR/rcx_patterns.rules")
    parser.add_argument("output", help="the scaled rules, under the build folder")
    args = parser.parse_args()

    try:
        low, high = read_scale()
        with open(args.rules) as handle:
            lines = handle.readlines()
        out, rows = scale_rules(lines, low, high)
    except (OSError, RulesError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        print(f"{NAME}: FAIL", file=sys.stderr)
        return 1

    # Written aside and renamed, so that a failed run leaves no rules behind.
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    partial.write_text("".join(out))
    os.replace(partial, output)
    for layer, count in rows.items():
        print(f"{NAME}: M{layer} capacitance x{layer_scale(layer, low, high):g} in {count} table rows")
    print(f"{NAME}: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
