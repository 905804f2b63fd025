#!/usr/bin/env python3
"""Deliberate test fault: cut one stitch of a scan chain"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scan_flush"))
from scan_chains import read_modules, trace  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--top", required=True, help="module of the chain")
    parser.add_argument("--chain", type=int, default=1, help="chain to cut")
    parser.add_argument("--position", type=int, default=100, help="flop, counted from scan_in, whose scan input is cut")
    parser.add_argument("-o", "--output", required=True, help="netlist to write")
    arguments = parser.parse_args()

    # Find the flop on the chain
    modules = read_modules([arguments.netlist])
    _, _, _, flops = trace(modules, modules[arguments.top], f"scan_out[{arguments.chain}]", {})
    victim = flops[-arguments.position]

    # Tie its scan input low
    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape(victim)
    pattern = re.compile(rf"(\s\\?{escaped}\s*\((?:[^;]*?))\.SCD\(([^()]*)\)", re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"cut_stitch: no scan input found on {victim}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"cut_stitch: chain {arguments.chain} cut ahead of flop {arguments.position} of {len(flops)}, {victim}")


if __name__ == "__main__":
    main()
