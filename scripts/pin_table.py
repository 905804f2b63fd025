#!/usr/bin/env python3
"""Pin and supply tables of the routed bank"""

import argparse
import collections
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")

EDGE_ORDER = ["west", "north", "east", "south"]

# Port of a GMII bit, by the width that one port takes on the bus
GMII_BITS_PER_PORT = {
    "gmii_txd": 8, "gmii_rxd": 8, "gmii_tx_ts": 32, "gmii_rx_ts": 32,
    "gmii_tx_en": 1, "gmii_tx_er": 1, "gmii_rx_dv": 1, "gmii_rx_er": 1,
    "gmii_tx_ce": 1, "gmii_rx_ce": 1,
}


def fail(message):
    print(f"pin_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"pin_table: {message}", file=sys.stderr)


def read_def(path):
    if not path.is_file():
        fail(f"no DEF at {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\s*(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;",
                                                text, re.M)]
    if not rows:
        fail(f"{path} has no rows")

    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = ENTRY.match(entry)
        place = PLACE.search(entry)
        shapes = SHAPE.findall(entry)
        if not match or not place or not shapes:
            fail(f"unparsed pin entry in {path}: {entry[:120]}")
        if place.group(3) != "N":
            fail(f"pin {match.group(1)} has orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pins.append({
            "name": match.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "x": x,
            "y": y,
            "shapes": [(layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
                       for layer, x1, y1, x2, y2 in shapes],
        })
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return box, rows, pins


def edge_of(pin, box):
    x1, y1, x2, y2 = box
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 2.0:
        fail(f"pin {pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
    return edge


def interface_of(name):
    match = BIT.match(name)
    if not match:
        fail(f"unparsed pin name {name}")
    base, bit = match.group(1), int(match.group(2)) if match.group(2) is not None else None
    lane = re.fullmatch(r"lane(\d)_(rx_clk|rx_word|tx_word)", base)
    if lane:
        return f"SerDes, lane {lane.group(1)}"
    if base in GMII_BITS_PER_PORT:
        port = bit // GMII_BITS_PER_PORT[base]
        return f"GMII, ports {port // 4 * 4} to {port // 4 * 4 + 3}"
    if base in ("core_clk", "core_rst_n"):
        return "core clock and reset"
    if base.startswith("reg_"):
        return "register port"
    if base == "tod":
        return "time of day"
    if base == "lane_lock":
        return "lock status"
    if base in ("scan_clk", "scan_en", "test_mode"):
        return "test controls"
    if base in ("scan_in", "scan_out"):
        if bit < 16:
            return f"scan, lane {bit // 4}"
        return "scan, bank"
    fail(f"pin {name} belongs to no known interface")


def along(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def layer_counts(group):
    counts = collections.Counter(pin["shapes"][0][0] for pin in group)
    return ", ".join(f"{layer} ({count})" for layer, count in sorted(counts.items()))


def spacings(positions):
    positions = sorted(positions)
    return [round(b - a, 3) for a, b in zip(positions, positions[1:])]


def list_table(title, header, rows, build):
    if build:
        title = f"{title}, {build}"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


def outline_table(box, rows, pins, build):
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    signals = sum(pin["use"] == "SIGNAL" for pin in pins)
    return list_table("Outline", ["Quantity", "Value"], [
        ["Die", f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, origin ({box[0]:.2f}, {box[1]:.2f})"],
        ["Core (rows)", f"({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um"],
        ["Signal pins", str(signals)],
    ], build)


def pin_tables(box, pins, build):
    groups = collections.defaultdict(list)
    by_edge = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        edge = edge_of(pin, box)
        groups[(edge, interface_of(pin["name"]))].append(pin)
        by_edge[edge].append(pin)

    summary = []
    for edge in EDGE_ORDER:
        if edge not in by_edge:
            continue
        edge_pins = by_edge[edge]
        per_layer = collections.defaultdict(list)
        for pin in edge_pins:
            per_layer[pin["shapes"][0][0]].append(along(pin, edge))
        layer_pitch = ", ".join(f"{layer} {min(spacings(values)):.2f}" for layer, values in sorted(per_layer.items())
                                if len(values) > 1)
        positions = [along(pin, edge) for pin in edge_pins]
        sizes = sorted({(round(pin["shapes"][0][3] - pin["shapes"][0][1], 3),
                         round(pin["shapes"][0][4] - pin["shapes"][0][2], 3)) for pin in edge_pins})
        summary.append([edge, str(len(edge_pins)), layer_counts(edge_pins),
                        f"{min(positions):.2f} to {max(positions):.2f}", layer_pitch,
                        ", ".join(f"{width:.2f} x {height:.2f}" for width, height in sizes)])
        progress(f"{edge} edge: {len(edge_pins)} pins")

    detail = []
    for edge in EDGE_ORDER:
        keys = sorted((key for key in groups if key[0] == edge),
                      key=lambda key: -max(along(pin, edge) for pin in groups[key]) if edge in ("west", "east")
                      else min(along(pin, edge) for pin in groups[key]))
        for key in keys:
            group = groups[key]
            positions = [along(pin, edge) for pin in group]
            pitches = []
            for layer in sorted({pin["shapes"][0][0] for pin in group}):
                gaps = spacings([along(pin, edge) for pin in group if pin["shapes"][0][0] == layer])
                if gaps:
                    common = collections.Counter(gaps).most_common(1)[0][0]
                    pitches.append(f"{layer} {min(gaps):.2f} / {common:.2f}")
            directions = sorted({pin["direction"].lower() for pin in group})
            detail.append([key[1], edge, str(len(group)), "/".join(directions), layer_counts(group),
                           f"{min(positions):.2f} to {max(positions):.2f}",
                           ", ".join(pitches) if pitches else "single pin" if len(group) == 1
                           else "one pin on each layer"])

    coordinate = "y on west and east, x on north and south (um)"
    return (list_table("Signal pins by edge",
                       ["Edge", "Pins", "Layers", f"Span, {coordinate}", "Closest pins on one layer (um)",
                        "Pin shape, x by y (um)"],
                       summary, build)
            + "\n"
            + list_table("Signal pins by interface",
                         ["Interface", "Edge", "Pins", "Direction", "Layers", f"Span, {coordinate}",
                          "Pitch on each layer, closest / most common (um)"], detail, build))


def clock_pin_table(box, pins, build):
    rows = []
    for pin in pins:
        if pin["use"] == "SIGNAL" and re.fullmatch(r"\w*_clk|\w*_rst_n|scan_en|test_mode", pin["name"]):
            edge = edge_of(pin, box)
            rows.append([f"``{pin['name']}``", edge, pin["shapes"][0][0], f"({pin['x']:.2f}, {pin['y']:.2f})"])
    if not rows:
        fail("no clock, reset or test control pin")
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[1]), row[0]))
    return list_table("Clock, reset and test control pins", ["Pin", "Edge", "Layer", "Position (um)"], rows, build)


def supply_table(pins, build):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            horizontal = [s for s in shapes if (s[3] - s[1]) >= (s[4] - s[2])]
            vertical = [s for s in shapes if (s[3] - s[1]) < (s[4] - s[2])]
            for direction, straps in (("east to west", horizontal), ("north to south", vertical)):
                if not straps:
                    continue
                if direction == "east to west":
                    widths = {round(s[4] - s[2], 3) for s in straps}
                    centres = sorted((s[2] + s[4]) / 2 for s in straps)
                    extents = sorted({(round(s[1], 2), round(s[3], 2)) for s in straps})
                else:
                    widths = {round(s[3] - s[1], 3) for s in straps}
                    centres = sorted((s[1] + s[3]) / 2 for s in straps)
                    extents = sorted({(round(s[2], 2), round(s[4], 2)) for s in straps})
                gaps = spacings(centres)
                pitch = collections.Counter(gaps).most_common(1)[0][0] if gaps else 0.0
                rows.append([pin["name"], layer, direction, str(len(straps)),
                             ", ".join(f"{width:.2f}" for width in sorted(widths)),
                             f"{pitch:.2f}", f"{centres[0]:.2f} to {centres[-1]:.2f}",
                             "; ".join(f"{a:.2f} to {b:.2f}" for a, b in extents)])
                progress(f"{pin['name']}: {len(straps)} straps on {layer}, {direction}")
    if not rows:
        fail("no supply pin")
    return list_table("Supply pins", ["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)",
                                      "Centres across the straps (um)", "Extent along the straps (um)"], rows, build)


def main():
    parser = argparse.ArgumentParser(description="Write the pin and supply tables of the routed bank as reStructuredText")
    parser.add_argument("def_file", type=Path, help="routed DEF of pcs_bank, such as build/pnr/pcs_bank/final.def")
    parser.add_argument("--output", type=Path, help="file for the tables (default: standard output)")
    parser.add_argument("--build", default="", help="build named in every table title, such as 'final build of commit 52b7751'")
    arguments = parser.parse_args()
    build = arguments.build

    progress(f"reading {arguments.def_file}")
    box, rows, pins = read_def(arguments.def_file)
    progress(f"{len(pins)} pins, die {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")

    text = "\n".join([
        f".. Generated by scripts/pin_table.py from {arguments.def_file}" + (f", {build}" if build else "") + "\n",
        outline_table(box, rows, pins, build),
        pin_tables(box, pins, build),
        clock_pin_table(box, pins, build),
        supply_table(pins, build),
    ])
    if arguments.output:
        arguments.output.write_text(text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    progress("done")


if __name__ == "__main__":
    main()
