#!/usr/bin/env python3
"""Outline and pin shapes of a block's LEF, written as a table or compared with one."""
import argparse
import re
import sys


def read_pins(path, macro):
    """Return the size and the sorted pin shapes of one macro of a LEF."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_pins: FAIL cannot read {path}: {error}")
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"lef_pins: FAIL no macro {macro} in {path}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"lef_pins: FAIL macro {macro} has no SIZE")
    lines = [f"SIZE {size.group(1)} {size.group(2)}"]
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        layer = None
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append(f"{layer} " + " ".join(words[1:]))
        if not shapes:
            sys.exit(f"lef_pins: FAIL pin {name} has no shape")
        for shape in sorted(shapes):
            lines.append(f"PIN {name} {direction.group(1) if direction else '-'} {shape}")
    if len(lines) == 1:
        sys.exit(f"lef_pins: FAIL macro {macro} has no pins")
    return [lines[0]] + sorted(lines[1:])


def table_points(path):
    """Return the size and each signal pin's centre from a table."""
    size = None
    points = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_pins: FAIL cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and words[2] in ("INPUT", "OUTPUT"):
            x1, y1, x2, y2 = (float(value) for value in words[4:8])
            points[words[1]] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if size is None or not points:
        sys.exit(f"lef_pins: FAIL {path} has no SIZE or no signal pins")
    return size, points


def def_points(path):
    """Return the die size and each signal pin's placed point from a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_pins: FAIL cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"lef_pins: FAIL {path} has no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    points = {}
    for pin in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section.group(1), re.M | re.S):
        name, body = pin.groups()
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            continue
        if not placed:
            sys.exit(f"lef_pins: FAIL pin {name} of {path} is not placed")
        points[name] = (int(placed.group(1)) / scale - x0, int(placed.group(2)) / scale - y0)
    return (x1 - x0, y1 - y0), points


def edge_order(size, points):
    """Return each edge's pin names in order along it, from the nearest edge of each pin."""
    width, height = size
    edges = {}
    for name, (x, y) in points.items():
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def compare_order(def_path, table):
    """Fail unless the DEF's signal pins lie on the table's edges in the table's order."""
    expected = edge_order(*table_points(table))
    found = edge_order(*def_points(def_path))
    failed = False
    for edge in sorted(set(expected) | set(found)):
        want = expected.get(edge, [])
        have = found.get(edge, [])
        if want == have:
            print(f"lef_pins: {edge} edge: {len(have)} pins in the table's order")
            continue
        failed = True
        moved = sorted(set(want) ^ set(have))
        if moved:
            print(f"lef_pins: {edge} edge: {len(moved)} pins on another edge, such as {moved[0]}")
        else:
            index = next(i for i, (a, b) in enumerate(zip(want, have)) if a != b)
            print(f"lef_pins: {edge} edge: order differs at position {index}: {have[index]} where the table has {want[index]}")
    if failed:
        print(f"lef_pins: FAIL {def_path} does not keep the edges and order of {table}")
        sys.exit(1)
    print(f"lef_pins: PASS every signal pin of {def_path} keeps its edge and order from {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the LEF, or with --order the DEF")
    parser.add_argument("--macro", default="pcs_lane")
    parser.add_argument("--write", help="write the table to this file")
    parser.add_argument("--source", default="release 1.1's build", help="build named in the table's title")
    parser.add_argument("--compare", help="compare with this table")
    parser.add_argument("--order", help="with a DEF in place of the LEF: compare edges and order with this table")
    arguments = parser.parse_args()

    if arguments.order:
        compare_order(arguments.lef, arguments.order)
        return
    lines = read_pins(arguments.lef, arguments.macro)
    pins = len({line.split()[1] for line in lines[1:]})
    print(f"lef_pins: {arguments.lef}: {lines[0]}, {pins} pins, {len(lines) - 1} shapes")
    if arguments.write:
        with open(arguments.write, "w") as table:
            table.write(f"# Generated by scripts/lef_pins.py from the {arguments.macro} LEF of {arguments.source}\n")
            table.write("\n".join(lines) + "\n")
        print(f"lef_pins: wrote {arguments.write}")
    if arguments.compare:
        try:
            expected = [line.strip() for line in open(arguments.compare) if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"lef_pins: FAIL cannot read {arguments.compare}: {error}")
        missing = sorted(set(expected) - set(lines))
        extra = sorted(set(lines) - set(expected))
        for line in missing[:5]:
            print(f"lef_pins: only in {arguments.compare}: {line}")
        for line in extra[:5]:
            print(f"lef_pins: only in {arguments.lef}: {line}")
        if missing or extra:
            print(f"lef_pins: FAIL {len(missing)} lines only in the table, {len(extra)} only in the LEF")
            sys.exit(1)
        print(f"lef_pins: PASS size and every pin shape equal {arguments.compare}")


if __name__ == "__main__":
    main()
