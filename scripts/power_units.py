#!/usr/bin/env python3
"""Power of a level by group and by unit, from the sign-off's table of instance power."""
import argparse
import csv
import re
import sys
from collections import defaultdict

# Cell kinds by master name
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfp|dll|dlh)")
GATE = re.compile(r"^sg13g2_(s?lgcp)")
SRAM = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tiel|tieh)")


def unit_of(name, depth):
    """Name the unit of an instance from its hierarchical name."""
    base = re.sub(r"\$.*", "", name.replace("\\", ""))
    parts = [part for part in re.split(r"\.(?![^\[]*\])", base) if part]
    if len(parts) <= 1:
        return "(no hierarchy)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy that name a unit")
    parser.add_argument("--top", type=int, default=12, help="units to list")
    parser.add_argument("--domain", action="append", default=[], metavar="PREFIX=CLOCK",
                        help="count units whose name starts with PREFIX in the domain of CLOCK")
    arguments = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_units: FAIL cannot read {arguments.table}: {error}")
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power_units: FAIL {arguments.table} has no rows with {sorted(needed)}")

    domains = []
    for entry in arguments.domain:
        if "=" not in entry:
            sys.exit(f"power_units: FAIL --domain {entry} is not PREFIX=CLOCK")
        domains.append(tuple(entry.split("=", 1)))
    by_domain = defaultdict(float)
    groups = defaultdict(float)
    units = defaultdict(float)
    total = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        try:
            internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        except ValueError:
            sys.exit(f"power_units: FAIL unparsed power in the row of {name}")
        power = internal + switching
        if SRAM.match(cell):
            group = "SRAM macros"
        elif GATE.match(cell) or name.startswith(("clkbuf_", "clkload", "clone_clk")):
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        elif PHYSICAL.match(cell):
            group = "physical cells"
        else:
            group = "combinational"
        groups[group] += power
        groups["leakage"] += leakage
        if group == "clock network":
            unit = "(clock network)"
        else:
            unit = unit_of(name, arguments.depth)
            if unit == "(no hierarchy)":
                unit = "(top registers)" if group == "registers" else "(logic without a unit's name)"
        units[unit] += power + leakage
        total += power + leakage
        if domains:
            if group in ("clock network", "SRAM macros"):
                domain = f"({group}, apart)"
            else:
                domain = next((clock for prefix, clock in domains if unit.startswith(prefix)), "(other)")
            by_domain[domain] += power + leakage

    print(f"power_units: {arguments.table}: {len(rows)} instances, {total * 1e3:.3f} mW")
    for group in ("clock network", "registers", "combinational", "SRAM macros", "physical cells", "leakage"):
        print(f"power_units: group {group:15s} {groups[group] * 1e3:8.3f} mW")
    for domain, power in sorted(by_domain.items()):
        print(f"power_units: domain {domain:25s} {power * 1e3:8.3f} mW")
    for unit, power in sorted(units.items(), key=lambda item: -item[1])[:arguments.top]:
        print(f"power_units: unit {unit:40s} {power * 1e3:8.3f} mW")


if __name__ == "__main__":
    main()
