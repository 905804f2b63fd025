#!/usr/bin/env python3
"""Utilization of each level by the specification's definition."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

TARGETS = {"pcs_lane": 52.0, "pcs_bank": 54.0}

# The specification gives the targets without a tolerance; a routed level must lie within half a
# point, so that the outline follows the target and not only the placer's limit
TOLERANCE = 0.5

# Partitions stacked closer than this have a plain channel between them
CHANNEL_MAX = 40.0

LEFS = [
    KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    ROOT / "build/views/pcs_lane.lef",
]

# Spare cells, standard cells that the definition counts
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+")

# Physical cells that the definition leaves out
EXCLUDED = re.compile(r"^sg13g2_(fill|decap)_")


def read_lef(path, cells):
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"class": "", "size": (0.0, 0.0)}
        elif name and words[0] == "CLASS" and not cells[name]["class"]:
            cells[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)",
                                                text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    blockages.append(tuple(float(v) / units for v in box))
    return rows, components, blockages


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def measure(level, def_path, cells):
    print(f"utilization: reading {def_path}")
    rows, components, blockages = read_def(def_path)
    row_height = min(cell["size"][1] for cell in cells.values() if cell["class"] == "CORE" and cell["size"][1] > 0)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)

    cell_area = 0.0
    cell_count = 0
    spare_area = 0.0
    spare_count = 0
    macros = []
    for name, master, x, y, orient in components:
        if master not in cells:
            raise SystemExit(f"utilization: FAIL {level}: no LEF for {master}")
        width, height = cells[master]["size"]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        kind = cells[master]["class"]
        if kind.startswith("BLOCK"):
            macros.append((name, master, (x, y, x + width, y + height)))
        elif kind.startswith("CORE") and not EXCLUDED.match(master) and "WELLTAP" not in kind:
            cell_area += width * height
            cell_count += 1
            if SPARE.fullmatch(name):
                spare_area += width * height
                spare_count += 1

    # Macro footprints, the keep-outs over them, and the channels between stacked partitions
    blocked = [clip(box, core) for _, _, box in macros]
    blocked += [clip(b, core) for b in blockages if any(overlaps(b, box) for _, _, box in macros)]
    partitions = sorted((box for _, master, box in macros if master == "pcs_lane"), key=lambda b: b[1])
    channels = 0
    for lower, upper in zip(partitions, partitions[1:]):
        gap = upper[1] - lower[3]
        if 0 < gap <= CHANNEL_MAX:
            blocked.append(clip((max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1]), core))
            channels += 1
    blocked = [b for b in blocked if b[2] > b[0] and b[3] > b[1]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placeable = core_area - union_area(blocked)
    utilization = 100.0 * cell_area / placeable
    print(f"utilization: {level} core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{len(macros)} macros, {channels} channels")
    print(f"utilization: {level} cells {cell_count}, area {cell_area:.0f} um2, placeable {placeable:.0f} um2")
    print(f"utilization: {level} spares {spare_count}, area {spare_area:.0f} um2, counted above; without them "
          f"{100.0 * (cell_area - spare_area) / placeable:.2f}%, with them {utilization:.2f}%")
    target = TARGETS[level]
    verdict = "PASS" if abs(utilization - target) <= TOLERANCE else "FAIL"
    print(f"utilization: {verdict} {level} {utilization:.1f}% against the target {target:.0f}% "
          f"(within {TOLERANCE:.1f} point)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", default=str(ROOT / "build/pnr/pcs_lane/final.def"))
    parser.add_argument("--bank-def", default=str(ROOT / "build/pnr/pcs_bank/final.def"))
    args = parser.parse_args()

    cells = {}
    for lef in LEFS:
        if not Path(lef).exists():
            print(f"utilization: FAIL missing {lef}")
            return 1
        read_lef(lef, cells)

    passed = True
    for level, path in (("pcs_lane", args.lane_def), ("pcs_bank", args.bank_def)):
        if not Path(path).exists():
            print(f"utilization: FAIL {level}: missing {path}")
            passed = False
            continue
        passed &= measure(level, path, cells)
    print(f"utilization: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
