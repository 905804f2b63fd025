#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Targets of the floorplan, by level
TARGETS = {
    "pcs_lane": {
        "utilization_pct": 52.0,
        "sides": {"left": ["lane_rx_clk", "rx_word[*]", "tx_word[*]"], "right": ["*"]},
        "pin_layers": {"left": {"Metal3", "Metal5"}, "right": {"Metal3", "Metal5"}},
        "chains": {"lane_rx_clk": 2, "core_clk": 2},
        "chain_ports": range(0, 4),
        "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
    },
    "pcs_bank": {
        "utilization_pct": 54.0,
        "sides": {
            "left": ["lane*_rx_clk", "lane*_rx_word[*]", "lane*_tx_word[*]"],
            "right": ["gmii_*", "core_clk", "core_rst_n"],
            "top": ["*"],
        },
        "pin_layers": {"left": {"Metal3", "Metal5"}, "right": {"Metal3", "Metal5"}, "top": {"Metal4"}},
        "chains": {"core_clk": 3, "reg_clk": 1},
        "chain_ports": range(16, 20),
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "pcs_lane"],
    },
}

# Utilization at placement may sit this far below the target, which leaves room for the tree and repairs
UTILIZATION_BELOW = 10.0
UTILIZATION_ABOVE = 2.0
SUPPLIES = ("VDD", "VSS")

faults = []


def fault(text):
    faults.append(text)
    print(f"check_floorplan: FAIL {text}")


def passed(text):
    print(f"check_floorplan: ok   {text}")


def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip().strip("{}")
    return values


def read_lef(path, cells):
    name = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            cells[name]["class"] = words[1]
        elif words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cells[name]["pins"][pin] = "INPUT"
        elif words[0] == "DIRECTION" and pin is not None:
            cells[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def items(section):
    return [item.strip() for item in section.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = path.read_text()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M):
        x, y, count, step = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows
    parts = sections(text)

    components = {}
    for item in items(parts.get("COMPONENTS", "")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
        components[words[1]] = {"master": words[2], "place": location}
    design["components"] = components

    pins = {}
    for item in items(parts.get("PINS", "")):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        shapes = []
        pending = []
        for token in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)|\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item):
            if token.group(1):
                pending.append((token.group(1), [float(value) / scale for value in token.groups()[1:5]]))
            else:
                x, y = float(token.group(6)) / scale, float(token.group(7)) / scale
                for layer, box in pending:
                    shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                pending = []
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
            "net": re.search(r"\+ NET (\S+)", item).group(1),
        }
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", parts.get("BLOCKAGES", "")):
        blockages.append(tuple(float(value) / scale for value in match.groups()))
    design["blockages"] = blockages

    nets = {}
    for item in items(parts.get("NETS", "")):
        name = item.split()[1]
        # Connections come before the first option, and routed wires after it
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
    design["nets"] = nets

    vias = defaultdict(list)
    for match in re.finditer(r"^\s+- (\S+)(.*?);", parts.get("SPECIALNETS", ""), re.S | re.M):
        for via in re.finditer(r"\( (\S+) (\S+) \) (via6_7\S*)", match.group(2)):
            vias[match.group(1)].append((float(via.group(1)) / scale, float(via.group(2)) / scale))
    design["top_vias"] = vias
    return design


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), unescape(name)) for pattern in patterns)


def bbox(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(box, boxes):
    """Whether the union of boxes covers box, tested on the grid of their edges."""
    xs = sorted({box[0], box[2]} | {x for b in boxes for x in (b[0], b[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for b in boxes for y in (b[1], b[3]) if box[1] < y < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def check_utilization(level, design, cells, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((min(b[2], core[2]) - max(b[0], core[0])) * (min(b[3], core[3]) - max(b[1], core[1]))
                  for b in design["blockages"])
    cell_area = 0.0
    for component in design["components"].values():
        cell = cells[component["master"]]
        if cell["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += cell["size"][0] * cell["size"][1]
    utilization = 100.0 * cell_area / (core_area - blocked)
    target = TARGETS[level]["utilization_pct"]
    text = f"utilization {utilization:.1f}% of {core_area - blocked:.0f} um2 placeable, target {target}%"
    if target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        passed(text)
    else:
        fault(text)


def check_keep_outs(level, design, cells, settings, core):
    macros = {name: c for name, c in design["components"].items() if cells[c["master"]]["class"] == "BLOCK"}
    blockages = design["blockages"]
    for name, component in sorted(macros.items()):
        box = bbox(component, cells)
        if level == "pcs_lane":
            side = float(settings["halo_side"])
            band = float(settings["halo_band"])
            north = box[1] > (core[1] + core[3]) / 2
            halo = (box[0] - side, box[1] - (band if north else 0), box[2] + side, box[3] + (0 if north else band))
        elif component["master"] == "pcs_lane":
            halo = (box[0], box[1], box[2] + float(settings["partition_halo_east"]), box[3])
        else:
            ring = float(settings["halo_counter"])
            halo = (box[0] - float(settings["halo_pin_side"]), box[1] - ring, box[2] + ring, box[3] + ring)
        halo = (max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3]))
        if covered(halo, blockages):
            passed(f"keep-out around {unescape(name)}")
        else:
            fault(f"keep-out around {unescape(name)} does not cover {tuple(round(v, 2) for v in halo)}")

    if level == "pcs_bank":
        lanes = sorted((c for c in macros.values() if c["master"] == "pcs_lane"), key=lambda c: -c["place"][1])
        for upper, lower in zip(lanes, lanes[1:]):
            top = bbox(lower, cells)
            bottom = bbox(upper, cells)
            channel = (top[0], top[3], top[2], bottom[1])
            height = channel[3] - channel[1]
            rows = [row for row in design["rows"] if channel[1] - 0.01 <= row[1] < channel[3] - 0.01
                    and row[0] < channel[2] - 0.01 and channel[0] + 0.01 < row[2]]
            if covered(channel, blockages) and not rows and abs(height - float(settings["channel"])) < 0.01:
                passed(f"channel of {height:.1f} um at y {channel[1]:.1f} is blocked and has no rows")
            else:
                fault(f"channel at y {channel[1]:.1f} ({height:.1f} um) is not blocked or holds rows")

    intruders = [name for name, c in design["components"].items()
                 if cells[c["master"]]["class"] == "CORE" and c["place"]
                 and any(overlap(bbox(c, cells), b) for b in blockages)]
    if intruders:
        fault(f"{len(intruders)} cells in keep-outs, such as {unescape(intruders[0])}")
    else:
        passed("no cell lies in a keep-out")


def check_macros(level, design, cells, core):
    macros = sorted(((name, c) for name, c in design["components"].items()
                     if cells[c["master"]]["class"] == "BLOCK"), key=lambda item: item[0])
    if level == "pcs_lane":
        middle = (core[1] + core[3]) / 2
        for name, component in macros:
            box = bbox(component, cells)
            north = box[1] > middle
            wanted = "N" if north else "FS"
            edge = abs(box[3] - core[3]) < 0.01 if north else abs(box[1] - core[1]) < 0.01
            if component["place"][2] == wanted and edge:
                passed(f"{unescape(name)} at the {'north' if north else 'south'} edge, {wanted}")
            else:
                fault(f"{unescape(name)} is {component['place'][2]} and {'on' if edge else 'off'} its edge, not {wanted} on it")
        boxes = [bbox(c, cells) for _, c in macros]
        west = min(b[0] for b in boxes) - core[0]
        east = core[2] - max(b[2] for b in boxes)
        if abs(west - east) <= 1.0:
            passed(f"SRAMs centred east to west ({west:.1f} and {east:.1f} um)")
        else:
            fault(f"SRAMs off centre ({west:.1f} um west, {east:.1f} um east)")
        return

    lanes = [(name, c) for name, c in macros if c["master"] == "pcs_lane"]
    counters = [(name, c) for name, c in macros if c["master"] != "pcs_lane"]
    tops = [bbox(c, cells)[3] for _, c in lanes]
    if all(c["place"][2] == "N" for _, c in lanes) and tops == sorted(tops, reverse=True):
        passed("partitions R0, lane 0 north to lane 3 south")
    else:
        fault("partitions are not R0 and stacked from lane 0 in the north")
    lane_boxes = [bbox(c, cells) for _, c in lanes]
    for index, (name, component) in enumerate(counters):
        box = bbox(component, cells)
        centre = (box[1] + box[3]) / 2
        pair = lane_boxes[2 * index + 1][1], lane_boxes[2 * index][3]
        if component["place"][2] == "E" and pair[0] < centre < pair[1] and box[0] > max(b[2] for b in lane_boxes):
            passed(f"{unescape(name)} turned R270, pins west, beside lanes {2 * index} and {2 * index + 1}")
        else:
            fault(f"{unescape(name)} is {component['place'][2]} or not beside lanes {2 * index} and {2 * index + 1}")
    for name, component in lanes:
        box = bbox(component, cells)
        for net in SUPPLIES:
            count = sum(1 for x, y in design["top_vias"].get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3])
            if count:
                passed(f"{unescape(name)} {net} joined by {count} TopMetal1 to TopMetal2 vias")
            else:
                fault(f"{unescape(name)} {net} has no via to the TopMetal2 straps")


def check_pins(level, design, limits):
    die = design["die"]
    sides = TARGETS[level]["sides"]
    layers = TARGETS[level]["pin_layers"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next(edge for edge, patterns in sides.items() if matches(name, patterns))
        for layer, box in pin["shapes"]:
            on_side = {"left": box[0] <= die[0] + 1e-6, "right": box[2] >= die[2] - 1e-6,
                       "top": box[3] >= die[3] - 1e-6}[side]
            if not on_side or layer not in layers[side]:
                wrong.append(f"{unescape(name)} ({layer})")
    if wrong:
        fault(f"{len(wrong)} pins off their side or layer, such as {', '.join(wrong[:5])}")
    else:
        passed(f"{sum(1 for p in design['pins'].values() if p['use'] == 'SIGNAL')} signal pins on their sides and layers")
    supply_layer = limits["routing"]["top_supply_layer"]
    for net in SUPPLIES:
        pin_layers = {layer for layer, _ in design["pins"].get(net, {"shapes": []})["shapes"]}
        if pin_layers == {supply_layer}:
            passed(f"{net} pins on {supply_layer}")
        else:
            fault(f"{net} pins on {sorted(pin_layers)}, not {supply_layer}")


def check_layers(settings, limits):
    top = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        layers = settings[key].split("-")
        if layers[-1] == top:
            passed(f"{key} {settings[key]} end at {top}")
        else:
            fault(f"{key} {settings[key]} do not end at {top}")


def check_chains(level, design, cells, settings):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and cells[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance
        return None

    def roots(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        found = {port for port in net_ports.get(net, []) if design["pins"][port]["direction"] == "INPUT"}
        source = driver(net)
        if source:
            master = components[source]["master"]
            for pin, direction in cells[master]["pins"].items():
                if direction == "INPUT" and pin not in ("S", "GATE", "SCE") and (source, pin) in pin_net:
                    found |= roots(pin_net[(source, pin)], seen)
        return found

    def next_links(net, seen):
        """Scan inputs and ports reached from a net, through buffers, delay cells and inverters."""
        if net in seen:
            return []
        seen.add(net)
        reached = [("PORT", port) for port in net_ports.get(net, [])]
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if pin == "SCD":
                reached.append((instance, pin))
            elif re.match(r"sg13g2_(buf|dlygate)", master) and cells[master]["pins"].get(pin) == "INPUT":
                reached += next_links(pin_net.get((instance, "X"), ""), seen)
            elif re.match(r"sg13g2_inv_", master) and cells[master]["pins"].get(pin) == "INPUT":
                reached += next_links(pin_net.get((instance, "Y"), ""), seen)
        return reached

    # Spare flops stay out of the chains until a fix takes one; make check-spares holds them
    spares = {name for name, c in components.items()
              if c["master"].startswith("sg13g2_sdf") and re.fullmatch(r"spare_g\d+_flop_\d+", unescape(name))}
    scan_cells = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")} - spares
    first_stages = settings.get("sync_first_stages", "*u_first").split()
    chained = set()
    per_clock = defaultdict(int)
    flop_x = defaultdict(list)
    for index in TARGETS[level]["chain_ports"]:
        port = f"scan_in[{index}]"
        net = port_net.get(port) or port_net.get(f"scan_in\\[{index}\\]")
        members = []
        ended = False
        while net:
            links = [link for link in next_links(net, set()) if link[0] == "PORT" or link[1] == "SCD"]
            outputs = [link for link in links if link[0] == "PORT" and unescape(link[1]) == f"scan_out[{index}]"]
            flops = [link[0] for link in links if link[0] != "PORT"]
            if outputs:
                ended = True
                break
            if len(flops) != 1 or flops[0] in chained:
                break
            members.append(flops[0])
            chained.add(flops[0])
            net = pin_net.get((flops[0], "Q"))
        if not ended or not members:
            fault(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(members)} flops)")
            continue
        clocks = set()
        for member in members:
            clocks |= roots(pin_net.get((member, "CLK"), ""), set()) - {"scan_clk"}
        if len(clocks) != 1:
            fault(f"chain {index} mixes clocks {sorted(clocks)}")
            continue
        clock = clocks.pop()
        per_clock[clock] += 1
        flop_x[clock] += [components[member]["place"][0] for member in members if components[member]["place"]]
        last = unescape(members[-1])
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
            fault(f"chain {index} ends on synchronizer first stage {last}")
        passed(f"chain {index}: {len(members)} flops on {clock}, ends on {last}")
    if level == "pcs_lane" and {"lane_rx_clk", "core_clk"} <= set(flop_x):
        lane_x, core_x = (sum(flop_x[clock]) / len(flop_x[clock]) for clock in ("lane_rx_clk", "core_clk"))
        if lane_x < core_x:
            passed(f"lane flops west of core flops (mean x {lane_x:.0f} and {core_x:.0f} um)")
        else:
            fault(f"lane flops lie east of core flops (mean x {lane_x:.0f} and {core_x:.0f} um)")
    if dict(per_clock) == TARGETS[level]["chains"]:
        passed(f"chains by clock {dict(per_clock)}")
    else:
        fault(f"chains by clock {dict(per_clock)}, not {TARGETS[level]['chains']}")
    if spares & chained:
        fault(f"{len(spares & chained)} spare flops in a chain, such as {unescape(sorted(spares & chained)[0])}")
    elif spares:
        passed(f"{len(spares)} spare flops kept out of the chains")
    loose = scan_cells - chained
    if loose:
        fault(f"{len(loose)} scan flops in no chain, such as {unescape(sorted(loose)[0])}")
    else:
        passed(f"all {len(scan_cells)} scan flops are chained")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    def_file = arguments.def_file or ROOT / "build" / "pnr" / level / "6_detail_place.def"
    settings = read_settings(ROOT / "flow" / level / "settings.tcl")
    with open(ROOT / "signoff" / f"{level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    print(f"check_floorplan: {level} from {def_file}")

    cells = {}
    read_lef(KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", cells)
    for macro in TARGETS[level]["macros"]:
        lef = ROOT / "build" / "views" / f"{macro}.lef" if macro == "pcs_lane" else KIT / "sg13g2_sram" / "lef" / f"{macro}.lef"
        read_lef(lef, cells)
    design = read_def(def_file)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + float(settings["row_height"]))
    for component in design["components"].values():
        if cells[component["master"]]["class"] == "BLOCK":
            box = bbox(component, cells)
            core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))

    check_utilization(level, design, cells, core)
    check_keep_outs(level, design, cells, settings, core)
    check_macros(level, design, cells, core)
    check_pins(level, design, limits)
    check_layers(settings, limits)
    check_chains(level, design, cells, settings)

    if faults:
        print(f"check_floorplan: {level} FAILED with {len(faults)} faults")
        return 1
    print(f"check_floorplan: {level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
