#!/usr/bin/env python3
"""Spare cell check of a routed level."""

import argparse
import fnmatch
import os
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEVELS = ("pcs_lane", "pcs_bank")
SUPPLIES = ("VDD", "VSS")
TOLERANCE = 0.001

# The plan holds the layout database's orientations, the DEF their DEF names
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

PLAN_LINE = re.compile(r"^(\S+) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (\S+) (\d+) (\S+) (\S+) "
                       r"(-?[\d.]+(?:,-?[\d.]+){3})$")

PIN = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(,?)", re.S)

faults = []
level = ""
prefix = "spare"
taken = set()

# Registers of the design: the kit's flops, scan flops and latches
REGISTER = re.compile(r"sg13g2_(s?df|dl[lh])")


def fault(text):
    faults.append(text)
    print(f"check_spares: FAIL {level}: {text}")


def progress(text):
    print(f"check_spares: {level}: {text}")


class Unreadable(Exception):
    pass


def read_text(path, what):
    if not path.is_file():
        raise Unreadable(f"{what} {path} is missing")
    progress(f"reading the {what} {path}")
    return path.read_text()


def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    text = read_text(path, "settings")
    values = {}
    for match in re.finditer(r"^\s*set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            value = tcl_list(text[start:])[0]
        else:
            value = text[start:text.find("\n", start)].strip()
        values[match.group(1)] = value
    return values


def group_mix(settings):
    """Kind and master of every cell of a group, from spare_rows."""
    for name in ("spare_rows", "spare_groups", "spare_tie_fanout", "spare_clock_pin"):
        if name not in settings:
            raise Unreadable(f"settings give no {name}")
    mix = []
    try:
        for row in tcl_list(settings["spare_rows"]):
            words = tcl_list(row)
            if not words or len(words) % 2:
                raise ValueError(f"row '{row.strip()}' is not kind and master pairs")
            mix += list(zip(words[0::2], words[1::2]))
        groups = int(settings["spare_groups"])
        fanout = int(settings["spare_tie_fanout"])
    except ValueError as error:
        raise Unreadable(f"spare settings not understood: {error}")
    if not mix or groups < 1 or fanout < 1:
        raise Unreadable("settings plan no spare cells")
    return Counter(mix), groups, fanout


def read_lef(path):
    text = read_text(path, "standard-cell LEF")
    cells = {}
    name = None
    pin = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cells[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin is not None:
            cells[name]["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            cells[name]["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return cells


def read_plan(path):
    lines = read_text(path, "plan").splitlines()
    plan = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = PLAN_LINE.match(line.strip())
        if not match or match.group(5) not in ORIENTATIONS.keys() | ORIENTATIONS.values():
            fault(f"plan line {number} not understood: {line.strip()}")
            continue
        name, master, x, y, orient, group, kind = match.groups()[:7]
        if name in plan:
            fault(f"{name} is in the plan twice (line {number})")
            continue
        plan[name] = {"master": master, "x": float(x), "y": float(y),
                      "orient": ORIENTATIONS.get(orient, orient), "group": int(group), "kind": kind}
    return plan


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_def(path):
    text = read_text(path, "DEF")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise Unreadable(f"DEF {path} has no {'DESIGN' if not design else 'UNITS'} line")
    scale = float(units.group(1))
    parts = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1\b", text, re.S | re.M):
        parts[match.group(1)] = match.group(2)
    for section in ("COMPONENTS", "NETS"):
        if section not in parts:
            raise Unreadable(f"DEF {path} has no {section} section")

    instances = {}
    places = {}
    for item in parts["COMPONENTS"].split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+)", item)
        if not match:
            raise Unreadable(f"DEF component not understood: {item[:80]}")
        name = match.group(1).replace("\\", "")
        instances[name] = match.group(2)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            places[name] = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            places[name] = ("UNPLACED", None, None, None)

    nets = {}
    for item in parts["NETS"].split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+)", item)
        if not match:
            raise Unreadable(f"DEF net not understood: {item[:80]}")
        head = re.split(r"\s\+\s", item, maxsplit=1)[0]
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        connections = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "*":
                continue
            if instance == "PIN":
                connections.append(("PORT", pin.replace("\\", "")))
            else:
                connections.append((instance.replace("\\", ""), pin))
        nets[match.group(1).replace("\\", "")] = connections
    return {"design": design.group(1), "instances": instances, "places": places, "nets": nets}


def read_netlist(path, top):
    text = read_text(path, "netlist")
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Unreadable(f"netlist {path} has no module {top}")
    ports = set()
    instances = {}
    nets = defaultdict(list)
    body = module.group(1)
    statements = body.split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                ports |= {unescape(name) for name in declaration.group(3).split(",")}
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            left, right = (unescape(side) for side in assign.groups())
            nets[left].append(("assign", right))
            nets[right].append(("assign", left))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable(f"netlist statement not understood: {statement[:80]}")
        master, name, connections = instance.groups()
        name = unescape(name)
        instances[name] = master
        position = 0
        while connections[position:].strip():
            match = PIN.match(connections, position)
            if not match or (not match.group(3) and connections[match.end():].strip()):
                raise Unreadable(f"netlist connections of {name} not understood: {connections[position:][:80]}")
            position = match.end()
            pin, expression = match.group(1), match.group(2).strip()
            bits = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for bit in bits:
                bit = bit.strip()
                if not bit or re.match(r"^\d*'[bdhBDH]", bit):
                    continue
                nets[unescape(bit)].append((name, pin))
    for net in nets:
        base = net if net in ports else re.sub(r"\[\d+\]$", "", net)
        if base in ports:
            nets[net].append(("PORT", base))
    return {"instances": instances, "nets": dict(nets)}


def describe(connection):
    instance, pin = connection
    if instance == "PORT":
        return f"port {pin}"
    if instance == "assign":
        return f"an assign to {pin}"
    return f"{instance}/{pin}"


def check_plan(plan, mix, groups, cells):
    """Groups, their cells and the masters' sizes."""
    if not plan:
        fault("the plan holds no spare cells")
        return
    by_group = defaultdict(Counter)
    for name, cell in plan.items():
        by_group[cell["group"]][(cell["kind"], cell["master"])] += 1
        expected = rf"{re.escape(prefix)}_g{cell['group']:02d}_{re.escape(cell['kind'])}_\d+"
        if not re.fullmatch(expected, name):
            fault(f"{name} does not name group {cell['group']} and kind {cell['kind']}")
        if cell["master"] not in cells:
            fault(f"{name} master {cell['master']} is not in the standard-cell LEF")
    if len(by_group) != groups:
        fault(f"the plan holds {len(by_group)} groups, not {groups}")
    for group, held in sorted(by_group.items()):
        for (kind, master), count in sorted((mix - held).items()):
            fault(f"group {group} lacks {count} {kind} {master}")
        for (kind, master), count in sorted((held - mix).items()):
            fault(f"group {group} holds {count} {kind} {master} more than the settings")


def check_cells(plan, instances, source, places=None):
    """Every planned cell present with its master and place, and no unplanned spare."""
    for name, cell in sorted(plan.items()):
        master = instances.get(name)
        if master is None:
            fault(f"{name} is missing from the {source}")
            continue
        if master != cell["master"]:
            fault(f"{name} is {master} in the {source}, planned {cell['master']} (resized or replaced)")
        if places is None:
            continue
        status, x, y, orient = places[name]
        if status != "FIXED":
            fault(f"{name} is {status} in the {source}, not FIXED")
        if x is None:
            continue
        if abs(x - cell["x"]) > TOLERANCE + 1e-9 or abs(y - cell["y"]) > TOLERANCE + 1e-9 or orient != cell["orient"]:
            fault(f"{name} moved to ({x:.3f}, {y:.3f}) {orient} in the {source}, "
                  f"planned ({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']}")
    for name, master in sorted(instances.items()):
        if fnmatch.fnmatchcase(name, f"{prefix}_g*") and name not in plan:
            fault(f"unplanned spare {name} ({master}) in the {source}")


def check_connections(plan, design, cells, fanout, clock_pin, source):
    """Inputs on their group's ties, flop clocks on the design's clock nets, ties within the group
    and the fanout, outputs open."""
    instances = design["instances"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    def signal_pins(name, direction):
        master = instances[name] if instances[name] in cells else plan[name]["master"]
        pins = cells.get(master, {"pins": {}})["pins"]
        return [pin for pin, info in sorted(pins.items())
                if pin not in SUPPLIES and info["use"] not in ("POWER", "GROUND") and info["direction"] == direction]

    present = {name: cell for name, cell in plan.items() if name in instances and name not in taken}
    group_inputs = defaultdict(set)
    for name, cell in plan.items():
        if name not in instances:
            continue
        if cell["kind"] != "tie":
            group_inputs[cell["group"]] |= {(name, pin) for pin in signal_pins(name, "INPUT")
                                             if not (cell["kind"] == "flop" and pin == clock_pin)}

    # Ties
    tie_nets = {}
    for name, cell in sorted(present.items()):
        if cell["kind"] != "tie":
            continue
        for pin in signal_pins(name, "OUTPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            tie_nets[net] = cell["group"]
            loads = [connection for connection in nets[net] if connection != (name, pin)]
            if len(loads) > fanout:
                fault(f"{name} drives {len(loads)} pins in the {source}, more than {fanout}")
            for load in loads:
                if load not in group_inputs[cell["group"]]:
                    fault(f"{name} drives {describe(load)} in the {source}, outside group {cell['group']}")

    # Inputs and outputs of the other spares
    for name, cell in sorted(present.items()):
        if cell["kind"] == "tie":
            continue
        for pin in signal_pins(name, "INPUT"):
            net = pin_net.get((name, pin))
            if cell["kind"] == "flop" and pin == clock_pin:
                # The clock pin rides on a clock net with the design's registers
                registers = [other for other in nets.get(net, []) if other[1] == clock_pin
                             and other[0] not in plan and other[0] != "PIN"]
                if net is None:
                    fault(f"{name}/{pin} is open in the {source}, not on a clock net")
                elif net in tie_nets or not registers:
                    fault(f"{name}/{pin} is on {net} in the {source}, which clocks no register of the design")
                continue
            if net is None:
                fault(f"{name}/{pin} is open in the {source}, not tied")
            elif tie_nets.get(net) != cell["group"]:
                fault(f"{name}/{pin} is on {net} in the {source}, which no tie of group {cell['group']} drives")
        for pin in signal_pins(name, "OUTPUT"):
            net = pin_net.get((name, pin))
            others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
            if others:
                fault(f"{name}/{pin} drives {net} in the {source}, which reaches "
                      f"{', '.join(describe(other) for other in others[:3])}")


def check_reach(plan, layout, reach):
    """Every register of the design within reach of a spare group."""
    groups = defaultdict(list)
    for name, cell in plan.items():
        groups[cell["group"]].append((cell["x"], cell["y"]))
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in groups.values()]
    distances = []
    for name, master in layout["instances"].items():
        if name in plan or not REGISTER.match(master):
            continue
        status, x, y, _ = layout["places"][name]
        if x is None:
            fault(f"register {name} is not placed in the DEF")
            continue
        distances.append((min(abs(x - cx) + abs(y - cy) for cx, cy in centres), name))
    if not distances:
        fault("the DEF holds no register of the design")
        return
    distances.sort()
    far = [entry for entry in distances if entry[0] > reach]
    for distance, name in far[:10]:
        fault(f"register {name} lies {distance:.0f} um from the nearest spare group, beyond the reach of {reach:.0f} um")
    if len(far) > 10:
        fault(f"{len(far) - 10} more registers lie beyond the reach of {reach:.0f} um")
    share = distances[int(0.95 * (len(distances) - 1))][0]
    progress(f"{len(distances)} registers: the farthest {distances[-1][0]:.0f} um from a group "
             f"({distances[-1][1]}), 95% within {share:.0f} um, reach {reach:.0f} um")


def read_taken(path):
    """Spares that a metal-only fix took, one name a line."""
    if path is None:
        return set()
    names = set()
    for line in read_text(path, "list of taken spares").splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    return names


def check_level(arguments):
    global prefix, taken
    settings = read_settings(arguments.settings)
    mix, groups, fanout = group_mix(settings)
    prefix = settings.get("spare_prefix", "spare")
    progress(f"{groups} groups of {sum(mix.values())} cells planned, tie fanout {fanout}")
    cells = read_lef(KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")

    # Plan
    plan = read_plan(arguments.plan)
    progress(f"{len(plan)} cells in the plan")
    taken = read_taken(arguments.taken)
    for name in sorted(taken - set(plan)):
        fault(f"the list of taken spares names {name}, which the plan lacks")
    if taken:
        progress(f"{len(taken)} spares taken by a fix, held to their cell and place alone")
    check_plan(plan, mix, groups, cells)
    if not plan:
        return

    # Layout
    layout = read_def(arguments.def_file)
    progress(f"{len(layout['instances'])} components and {len(layout['nets'])} nets in the DEF")
    if layout["design"] != level:
        fault(f"the DEF is of design {layout['design']}")
    check_cells(plan, layout["instances"], "DEF", layout["places"])
    check_connections(plan, layout, cells, fanout, settings["spare_clock_pin"], "DEF")
    if "spare_reach" not in settings:
        raise Unreadable("settings give no spare_reach")
    check_reach(plan, layout, float(settings["spare_reach"]))

    # Netlist
    netlist = read_netlist(arguments.netlist, level)
    progress(f"{len(netlist['instances'])} instances and {len(netlist['nets'])} nets in the netlist")
    check_cells(plan, netlist["instances"], "netlist")
    check_connections(plan, netlist, cells, fanout, settings["spare_clock_pin"], "netlist")

    if faults:
        return
    area = sum(cells[cell["master"]]["size"][0] * cells[cell["master"]]["size"][1] for cell in plan.values())
    print(f"check_spares: PASS {level}: {groups} groups, {len(plan)} cells, {area:.1f} um2, "
          f"all in place, tied, clocked with the design and open, every register in reach")
    kinds = Counter((cell["kind"], cell["master"]) for cell in plan.values())
    for (kind, master), count in sorted(kinds.items()):
        print(f"check_spares: {level}:   {kind:6s} {master:18s} {count}")


def main():
    global level
    parser = argparse.ArgumentParser(description="Check a level's spare cells against the plan of its build.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--plan", type=Path)
    parser.add_argument("--settings", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--taken", type=Path, help="spares that a metal-only fix took, one name a line")
    arguments = parser.parse_args()
    level = arguments.level
    build = ROOT / "build" / "pnr" / level
    arguments.plan = arguments.plan or build / "spares.txt"
    arguments.settings = arguments.settings or ROOT / "flow" / level / "settings.tcl"
    arguments.def_file = arguments.def_file or build / "final.def"
    arguments.netlist = arguments.netlist or build / "final.v"

    try:
        check_level(arguments)
    except Unreadable as error:
        fault(str(error))
    except Exception:
        traceback.print_exc()
        fault("the check stopped on an error")
    if faults:
        print("check_spares: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
