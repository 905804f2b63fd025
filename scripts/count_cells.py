#!/usr/bin/env python3
"""Cell counts of the synthesized levels"""

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule", re.M | re.S)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*$', re.M)
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(paths):
    """Area of every cell of the Liberty files."""
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in LIBERTY_CELL.finditer(text):
            area = LIBERTY_AREA.search(text, match.end())
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if cell.startswith("sg13g2_"):
        return "logic"
    return "block"


def count(path, top):
    """Cells of the top module of a netlist, by kind, with registers and standard-cell area."""
    text = open(path).read()
    modules = {match.group(1): match.group(2) for match in MODULE.finditer(text)}
    if top not in modules:
        sys.exit(f"count_cells: {path} has no module {top}")
    cells = collections.Counter()
    for match in INSTANCE.finditer(modules[top]):
        if match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1
    return cells


def summary(cells, areas):
    kinds = collections.Counter()
    area = 0.0
    for cell, number in cells.items():
        kinds[kind_of(cell)] += number
        if kind_of(cell) != "macro" and kind_of(cell) != "block":
            area += number * areas.get(cell, 0.0)
    registers = sum(number for cell, number in cells.items() if re.match(r"sg13g2_s?df", cell))
    logic = kinds["logic"]
    every = logic + kinds["buffer"] + kinds["tie"]
    return {"logic": logic, "all": every, "registers": registers, "buffers": kinds["buffer"], "ties": kinds["tie"],
            "macros": kinds["macro"], "blocks": kinds["block"], "area_um2": area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="synthesized pcs_lane netlist")
    parser.add_argument("--bank", action="append", required=True, help="synthesized pcs_bank netlist, the partition a black box")
    parser.add_argument("--label", action="append", default=[], help="a label for each --bank")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the area")
    parser.add_argument("--lanes", type=int, default=4)
    options = parser.parse_args()
    if not options.liberty:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
        options.liberty = [os.path.join(kit, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    labels = options.label or [""] * len(options.bank)
    if len(labels) != len(options.bank):
        sys.exit("count_cells: give one --label for each --bank")

    # Count each level
    areas = read_areas(options.liberty)
    print(f"count_cells: reading {options.lane}", file=sys.stderr)
    lane = summary(count(options.lane, "pcs_lane"), areas)
    rows = [("pcs_lane", "", lane)]
    for path, label in zip(options.bank, labels):
        print(f"count_cells: reading {path}", file=sys.stderr)
        bank = summary(count(path, "pcs_bank"), areas)
        if bank["blocks"] != options.lanes:
            sys.exit(f"count_cells: {path} holds {bank['blocks']} partitions, not {options.lanes}")
        rows.append(("pcs_bank", label, bank))

    # Print own, unique and placed figures
    head = f"{'level':<10} {'setting':<14} {'logic':>8} {'all':>8} {'registers':>10} {'area_um2':>10}"
    print(head)
    print(f"{'pcs_lane':<10} {'':<14} {lane['logic']:>8} {lane['all']:>8} {lane['registers']:>10} {lane['area_um2']:>10.0f}")
    for _, label, bank in rows[1:]:
        print(f"{'pcs_bank':<10} {label:<14} {bank['logic']:>8} {bank['all']:>8} {bank['registers']:>10} {bank['area_um2']:>10.0f}")
        for name, lanes in (("unique", 1), ("placed", options.lanes)):
            figures = {key: bank[key] + lanes * lane[key] for key in ("logic", "all", "registers", "area_um2")}
            print(f"{name:<10} {label:<14} {figures['logic']:>8} {figures['all']:>8} {figures['registers']:>10} {figures['area_um2']:>10.0f}")


if __name__ == "__main__":
    main()
