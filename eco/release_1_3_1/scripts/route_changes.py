#!/usr/bin/env python3
"""Routing changes between two DEFs of one level"""

import argparse
import re
import sys


def read_nets(path):
    """Return each net's routing statements and its pins, by name."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"route_changes: FAIL, no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        pins = statement[:routed] if routed >= 0 else statement
        wires = statement[routed:] if routed >= 0 else ""
        pin_list = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins))
        nets[name] = (pin_list, " ".join(wires.split()))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="released DEF")
    parser.add_argument("fixed", help="DEF of the fix")
    parser.add_argument("--touched", required=True, help="nets that the fix touched, one a line")
    parser.add_argument("--report", required=True, help="list of changed nets to write")
    args = parser.parse_args()

    print(f"route_changes: reading {args.release} and {args.fixed}")
    release = read_nets(args.release)
    fixed = read_nets(args.fixed)
    touched = set(line.strip() for line in open(args.touched) if line.strip())

    # Sort every net into one class
    classes = {"touched, rerouted": [], "touched, removed": [], "new": [],
               "untouched, pins changed": [], "untouched, wires moved": []}
    for name in sorted(set(release) | set(fixed)):
        if name not in fixed:
            classes["touched, removed" if name in touched else "untouched, pins changed"].append(name)
        elif name not in release:
            classes["new"].append(name)
        elif release[name] != fixed[name]:
            if name in touched:
                classes["touched, rerouted"].append(name)
            elif release[name][0] != fixed[name][0]:
                classes["untouched, pins changed"].append(name)
            else:
                classes["untouched, wires moved"].append(name)
    missing = sorted(name for name in touched if name not in release and name not in fixed)
    if missing:
        sys.exit(f"route_changes: FAIL, touched nets in neither DEF: {' '.join(missing[:5])}")

    with open(args.report, "w") as report:
        for label, names in classes.items():
            print(f"route_changes: {len(names)} nets {label}")
            for name in names:
                report.write(f"{label}\t{name}\n")
    print(f"route_changes: wrote {args.report}")
    if classes["untouched, pins changed"]:
        print("route_changes: FAIL, nets that the fix did not touch changed their pins")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
