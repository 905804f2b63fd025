#!/usr/bin/env python3
"""Partition tree view: give a clock pin the early insertion of the port registers."""

import argparse
import re
import sys
from pathlib import Path

from view_insertion import group_end, pin_group

# The view's tables leave out the early and late derates that the measured arrivals hold
DERATE_LIMIT = 0.06


def fail(message):
    print(f"view_balance: FAIL {message}")
    sys.exit(1)


def read_insertion(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: cannot parse '{line}'")
        values[fields[0]] = fields[1]
    needed = ("clock", "port_registers", "early_min", "late_max", "early_port_mean", "late_port_mean")
    missing = [key for key in needed if key not in values]
    if missing:
        fail(f"{path}: missing {', '.join(missing)}")
    if int(values["port_registers"]) < 1:
        fail(f"{path}: no port registers")
    return values


def shift_tables(group, offset):
    """Add offset to the cell_rise and cell_fall tables of one timing group."""
    def shift(match):
        numbers = [float(value) + offset for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + '"'
    shifted, count = re.subn(r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\(")([^"]+)"', shift, group)
    if count != 2:
        fail(f"expected a rise and a fall table, found {count}")
    return shifted


def first_rise(group):
    match = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)', group)
    if not match:
        fail("no cell_rise table")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", required=True, help="arrivals written by the view session")
    parser.add_argument("view", help="tree view, rewritten in place")
    args = parser.parse_args()

    for path in (args.insertion, args.view):
        if not Path(path).is_file():
            fail(f"missing {path}")
    values = read_insertion(args.insertion)
    pin = values["clock"]
    view = Path(args.view).read_text()
    start, end = pin_group(view, pin, args.view)
    block = view[start:end]

    # Find the insertion groups. The session ran without a driving cell, so the first entry
    # of each table is the arrival that it measured, before derating.
    groups = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = [match.start() for match in re.finditer(r"timing\(\)\s*\{", block)
                 if re.search(r"timing_type\s*:\s*%s\s*;" % kind,
                              block[match.start():group_end(block, match.start())])]
        if len(found) != 1:
            fail(f"{args.view}: pin {pin} has {len(found)} {kind} groups")
        groups[kind] = (found[0], group_end(block, found[0]))
    minimum = block[slice(*groups["min_clock_tree_path"])]
    maximum = block[slice(*groups["max_clock_tree_path"])]
    templates = [re.findall(r"cell_(?:rise|fall)\((\w+)\)", group) for group in (minimum, maximum)]
    if templates[0] != templates[1]:
        fail(f"{args.view}: the insertion groups of {pin} use different templates {templates}")

    # Give both groups the port registers' early arrival, shaped as the earliest sink's table
    measured = float(values["early_min"])
    port_mean = float(values["early_port_mean"])
    table = first_rise(minimum)
    scale = table / measured
    if abs(scale - 1.0) > DERATE_LIMIT:
        fail(f"{args.view}: min_clock_tree_path of {pin} starts at {table:.4f} ns, the session measured {measured:.4f} ns")
    balanced = shift_tables(minimum, (port_mean - measured) * scale)
    late = first_rise(maximum)
    values_only = re.findall(r'values\("[^"]+"', balanced)
    replaced = iter(values_only)
    balanced_maximum = re.sub(r'values\("[^"]+"', lambda match: next(replaced), maximum)
    first, second = sorted(groups.values())
    pieces = {groups["min_clock_tree_path"]: balanced, groups["max_clock_tree_path"]: balanced_maximum}
    block = block[:first[0]] + pieces[first] + block[first[1]:second[0]] + pieces[second] + block[second[1]:]
    print(f"view_balance: {pin} insertion {table:.4f} to {late:.4f} ns -> {first_rise(balanced):.4f} ns "
          f"(port registers' early arrival {port_mean:.4f}, earliest sink {measured:.4f})")

    Path(args.view).write_text(view[:start] + block + view[end:])
    print(f"view_balance: {args.view} balanced to {values['port_registers']} port registers of {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
