#!/usr/bin/env python3
# Hand-off view checks

import argparse
import os
import re
import sys


class Unparsed(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def need(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(", ".join(missing))


# Verilog ports of one module, as {bit: direction}
def verilog_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise Unparsed(f"{path}: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        raise Unparsed(f"{path}: port list of {module} is not a list of plain names")
    ports = {}
    widths = {}
    position = header.end()
    while len(widths) < len(names):
        statement = re.compile(r"\s*([^;]*);").match(text, position)
        if not statement:
            raise Unparsed(f"{path}: port declarations of {module} end early")
        position = statement.end()
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)",
                                   statement.group(1).strip())
        if not declaration:
            line = text.count("\n", 0, statement.start(1)) + 1
            raise Unparsed(f"{path} line {line}: {statement.group(1).strip()[:80]}")
        direction, msb, lsb, name = declaration.groups()
        if name not in names:
            raise Unparsed(f"{path}: {name} is declared but not in the port list of {module}")
        widths[name] = (direction, msb, lsb)
        if msb is None:
            ports[name] = direction
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports, [(name, *widths[name]) for name in names]


# Liberty: {cell: {pin: direction}}, read statement by statement
LIBERTY_STATEMENTS = [
    ("open", re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^(){};"])*)\)\s*\{')),
    ("simple", re.compile(r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;')),
    ("complex", re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^(){};"])*)\)\s*;')),
    ("close", re.compile(r"\}\s*;?")),
]


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    space = re.compile(r"\s*")
    position = space.match(text).end()
    stack = []
    cells = {}
    types = {}
    while position < len(text):
        for kind, pattern in LIBERTY_STATEMENTS:
            match = pattern.match(text, position)
            if match:
                break
        else:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path} line {line}: {text[position:position + 60].splitlines()[0]}")
        if kind == "open":
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}}
            stack.append(group)
            if group["kind"] == "cell":
                cells[group["name"]] = {}
        elif kind == "simple":
            if not stack:
                raise Unparsed(f"{path}: attribute {match.group(1)} outside the library")
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
        elif kind == "close":
            if not stack:
                raise Unparsed(f"{path}: closing brace outside the library")
            group = stack.pop()
            kinds = [outer["kind"] for outer in stack]
            if group["kind"] == "type":
                types[group["name"]] = group["attributes"]
            if group["kind"] in ("pin", "bus") and "cell" in kinds:
                cell = next(outer for outer in reversed(stack) if outer["kind"] == "cell")
                pins = cells[cell["name"]]
                direction = group["attributes"].get("direction")
                if group["kind"] == "pin" and kinds[-1] == "bus" and direction is None:
                    direction = stack[-1]["attributes"].get("direction")
                if group["kind"] == "pin":
                    pins[group["name"]] = direction
                elif not any(re.fullmatch(re.escape(group["name"]) + r"\[\d+\]", pin) for pin in pins):
                    # A bus without pin groups stands for every bit of its type
                    bus_type = types.get(group["attributes"].get("bus_type"))
                    if bus_type is None:
                        raise Unparsed(f"{path}: bus {group['name']} has no known type")
                    low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
                    for bit in range(low, high + 1):
                        pins[f"{group['name']}[{bit}]"] = direction
        position = space.match(text, match.end()).end()
    if stack:
        raise Unparsed(f"{path}: {len(stack)} groups left open at the end")
    return cells


# LEF macro: name, size and {pin: (direction, use)}
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                "LAYER", "RECT", "POLYGON", "VIA", "OBS", "PROPERTY", "ANTENNAMODEL"}


def lef_macro(path):
    macro = None
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword not in LEF_KEYWORDS and not keyword.startswith("ANTENNA"):
                raise Unparsed(f"{path} line {number}: {line.strip()[:80]}")
            if keyword == "MACRO":
                if macro is not None:
                    raise Unparsed(f"{path} line {number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{path} line {number}: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL"]
            elif keyword == "DIRECTION" and pin is not None:
                pins[pin][0] = words[1]
            elif keyword == "USE" and pin is not None:
                pins[pin][1] = words[1]
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None:
        raise Unparsed(f"{path}: no macro with a size")
    return macro, size, {name: tuple(value) for name, value in pins.items()}


# DEF: design name, die size in microns and {pin: (direction, use)}
DEF_PIN_KEYWORDS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "PORT": 0, "LAYER": None,
                    "FIXED": None, "PLACED": None, "COVER": None, "POLYGON": None, "VIA": None, "MASK": 1}


def def_pins(path):
    design = None
    units = None
    die = None
    pins = {}
    section = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unparsed(f"{path} line {number}: a die that is not one rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = (x2 - x1, y2 - y1)
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise Unparsed(f"{path} line {number}: a pin statement that does not start with '-'")
            name = statement[1]
            direction = None
            use = "SIGNAL"
            index = 2
            while statement[index] != ";":
                if statement[index] != "+" or statement[index + 1] not in DEF_PIN_KEYWORDS:
                    raise Unparsed(f"{path} line {number}: {' '.join(statement[index:index + 4])} in pin {name}")
                keyword = statement[index + 1]
                if keyword == "DIRECTION":
                    direction = statement[index + 2]
                elif keyword == "USE":
                    use = statement[index + 2]
                count = DEF_PIN_KEYWORDS[keyword]
                index += 2
                if count is None:
                    while statement[index] not in ("+", ";"):
                        index += 1
                else:
                    index += count
            pins[name] = (direction, use)
            statement = []
        else:
            raise Unparsed(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise Unparsed(f"{path}: no units or die area")
    return design, (die[0] / units, die[1] / units), pins


def report(faults, check, shown=None):
    for fault in faults if shown is None else shown:
        say(f"fault: {fault}")
    if faults:
        say(f"FAIL {check}: {len(faults)} faults")
        return 1
    say(f"PASS {check}")
    return 0


def first(faults, count=20):
    if len(faults) <= count:
        return faults
    return faults[:count] + [f"{len(faults) - count} more of this kind"]


def check_lef(options):
    need(options.lef, options.defn)
    say(f"lef: reading {options.defn}")
    design, die, placed = def_pins(options.defn)
    say(f"lef: {design}, die {die[0]:.3f} x {die[1]:.3f} um, {len(placed)} pins")
    say(f"lef: reading {options.lef}")
    macro, size, abstract = lef_macro(options.lef)
    say(f"lef: macro {macro}, size {size[0]:.3f} x {size[1]:.3f} um, {len(abstract)} pins")
    faults = []
    if macro != design:
        faults.append(f"macro {macro} is not the design {design}")
    if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} differs from the die {die[0]:.3f} x {die[1]:.3f}")
    for name, (direction, use) in sorted(placed.items()):
        if name not in abstract:
            faults.append(f"{use.lower()} pin {name} is missing from the LEF")
            continue
        if abstract[name][0] != direction:
            faults.append(f"{name} is {abstract[name][0]} in the LEF and {direction} in the DEF")
        if use in ("POWER", "GROUND") and abstract[name][1] != use:
            faults.append(f"{name} is used as {abstract[name][1]} in the LEF and {use} in the DEF")
    for name in sorted(set(abstract) - set(placed)):
        faults.append(f"{name} is in the LEF but not in the DEF")
    supplies = sorted(name for name, (_, use) in placed.items() if use in ("POWER", "GROUND"))
    say(f"lef: compared {len(placed) - len(supplies)} signal pins and supplies {', '.join(supplies)}")
    return report(faults, f"lef of {design}", first(faults, 40))


def check_lib(options):
    need(options.lib, options.netlist, options.timer_log)
    say(f"lib: reading ports of {options.module} from {options.netlist}")
    ports, _ = verilog_ports(options.netlist, options.module)
    say(f"lib: {len(ports)} port bits")
    say(f"lib: reading {options.lib}")
    cells = liberty_pins(options.lib)
    faults = []
    if list(cells) != [options.module]:
        faults.append(f"the view holds cells {', '.join(cells) or 'none'}, not {options.module} alone")
    pins = cells.get(options.module, {})
    say(f"lib: {len(pins)} pins in the view")
    for name, direction in sorted(ports.items()):
        if name not in pins:
            faults.append(f"port {name} has no pin in the view")
        elif pins[name] != direction:
            faults.append(f"{name} is {pins[name]} in the view and {direction} in the netlist")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"pin {name} of the view is not a port of the netlist")

    # The timer must link the block, read the constraints and report without a warning
    with open(options.timer_log) as handle:
        log = handle.read().splitlines()
    problems = [line for line in log if re.match(r"\[(WARNING|ERROR)", line) or "Error" in line]
    timer = [f"timer: {line.strip()[:160]}" for line in problems]
    if "handoff: timer done" not in log:
        timer.append(f"timer: {options.timer_log} does not end with the report")
    for line in log:
        if line.startswith("handoff: timer setup"):
            say(f"lib: {line[len('handoff: timer '):]} (no parasitics, not judged)")
    return report(faults + timer, f"lib {os.path.basename(options.lib)}", first(faults) + first(timer))


def check_gds(options):
    import klayout.db as db

    need(options.gds, options.layer_map)
    say(f"gds: reading layer names from {options.layer_map}")
    stack = []
    numbers = {}
    with open(options.layer_map) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and re.fullmatch(r"(Metal\d|Via\d|TopMetal\d|TopVia\d)", words[0]) \
                    and "VIA" in words[1].split(","):
                stack.append(words[0])
                numbers[words[0]] = (int(words[2]), int(words[3]))
    if options.top_layer not in stack:
        raise Unparsed(f"{options.layer_map}: no layer {options.top_layer}")
    expected = stack[:stack.index(options.top_layer) + 1]
    above = stack[len(expected):]
    say(f"gds: expecting {' '.join(expected)}")
    say(f"gds: reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"gds: top cells {', '.join(tops)}")
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    names = {number: name for name, number in numbers.items()}
    say("gds: layers " + " ".join(names.get(number, f"{number[0]}/{number[1]}") for number in sorted(present)))
    faults = []
    if tops != [options.top]:
        faults.append(f"top cells are {', '.join(tops) or 'none'}, not {options.top} alone")
    for name in expected:
        if numbers[name] not in present:
            faults.append(f"layer {name} ({numbers[name][0]}/{numbers[name][1]}) is missing")
    for name in above:
        if numbers[name] in present:
            faults.append(f"layer {name} lies above the top layer {options.top_layer}")
    return report(faults, f"gds {os.path.basename(options.gds)}", first(faults, 40))


def write_wrapper(options):
    need(options.netlist)
    _, declarations = verilog_ports(options.netlist, options.module)
    lines = [f"// Wrapper of {options.module} for the timing view check, written by scripts/handoff_check.py",
             f"module {options.module}_wrapper ("]
    lines.append(",\n".join(f"    {name}" for name, *_ in declarations) + ");")
    for name, direction, msb, lsb in declarations:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in declarations)
    lines += [f"  {options.module} u_block (", connections + ");", "endmodule", ""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrapper: wrote {options.out} with {len(declarations)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a level")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="LEF pins and size against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="defn", required=True)
    lib = commands.add_parser("lib", help="Liberty pins against the netlist's ports, and the timer's log")
    lib.add_argument("--lib", required=True)
    lib.add_argument("--netlist", required=True)
    lib.add_argument("--module", required=True)
    lib.add_argument("--timer-log", required=True)
    gds = commands.add_parser("gds", help="GDS top cell and layers")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--top-layer", required=True)
    gds.add_argument("--layer-map", required=True)
    wrapper = commands.add_parser("wrapper", help="Wrapper that places a module, for the timer")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    options = parser.parse_args()
    run = {"lef": check_lef, "lib": check_lib, "gds": check_gds, "wrapper": write_wrapper}[options.command]
    try:
        return run(options)
    except FileNotFoundError as error:
        say(f"FAIL {options.command}: missing {error}")
    except Unparsed as error:
        say(f"FAIL {options.command}: unparsed {error}")
    except Exception as error:
        say(f"FAIL {options.command}: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
