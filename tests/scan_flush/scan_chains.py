#!/usr/bin/env python3
"""Scan chain tracer for stitched netlists"""

import argparse
import re
import sys

CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    if not expression:
        return []
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2).rjust(int(match.group(1)), "0")]
    match = re.fullmatch(rf"({NAME})\s*\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{clean(match.group(1))}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(rf"({NAME})\s*\[(\d+)\]", expression)
    if match:
        return [f"{clean(match.group(1))}[{match.group(2)}]"]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.drivers = {}
        self.instances = {}
        statements = body.split(";")
        for statement in statements:
            self.read_declaration(statement.strip())
        for statement in statements:
            self.read_statement(statement.strip())

    def read_declaration(self, statement):
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if not match:
            return
        for name in match.group(5).split(","):
            name = clean(name)
            if not name:
                continue
            if match.group(1) != "wire":
                self.directions[name] = match.group(1)
            if match.group(2):
                self.widths[name] = (int(match.group(3)), int(match.group(4)))

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_statement(self, statement):
        if not statement or re.match(r"(input|output|inout|wire|endmodule)\b", statement):
            return
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            for target, source in zip(expand(match.group(1), self.widths), expand(match.group(2), self.widths)):
                self.drivers[target] = ("assign", source)
            return
        match = re.match(rf"({NAME})\s+({NAME})\s*\((.*)\)$", statement, re.S)
        if not match:
            return
        cell, instance = match.group(1), clean(match.group(2))
        pins = {}
        for connection in split_top(match.group(3)):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if pin:
                pins[pin.group(1)] = expand(pin.group(2), self.widths)
        self.instances[instance] = (cell, pins)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


def pin_bit(modules, cell, pin, index):
    """Name of bit index (counted from the top) of a submodule port."""
    bits = modules[cell].port_bits(pin)
    return bits[index]


def driver_of(modules, module, net, cache):
    """Instance pin that drives a net, found once for each module."""
    if module.name not in cache:
        table = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if cell in modules:
                    outputs = modules[cell].directions.get(pin) == "output"
                else:
                    outputs = pin in CELL_OUTPUTS
                if not outputs:
                    continue
                for index, bit in enumerate(bits):
                    table[bit] = (instance, pin, index)
        cache[module.name] = table
    return cache[module.name].get(net)


def trace(modules, module, port, cache):
    """Follow a scan output back to its scan input: (length, inversions, input, flops)."""
    net = port
    length = 0
    inversions = 0
    flops = []
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"{module.name}: the chain into {port} loops at {net}")
        seen.add(net)
        if net in module.drivers:
            net = module.drivers[net][1]
            continue
        if re.fullmatch(r"\d+'[bB][01xXzZ]", net):
            raise ValueError(f"{module.name}: the chain into {port} ends on the constant {net}")
        if re.fullmatch(r"scan_in\[\d+\]", net) and module.directions.get("scan_in") == "input":
            return length, inversions, net, flops
        found = driver_of(modules, module, net, cache)
        if found is None:
            raise ValueError(f"{module.name}: the chain into {port} is cut at net {net}, which nothing drives")
        instance, pin, index = found
        cell, pins = module.instances[instance]
        if cell in modules:
            inner_port = pin_bit(modules, cell, pin, index)
            inner_length, inner_inversions, inner_input, inner_flops = trace(modules, modules[cell], inner_port, cache)
            length += inner_length
            inversions += inner_inversions
            flops += [f"{instance}/{flop}" for flop in inner_flops]
            inner_name = inner_input.split("[")[0]
            bits = modules[cell].port_bits(inner_name)
            net = pins[inner_name][bits.index(inner_input)]
        elif "SCD" in pins and pin in ("Q", "Q_N"):
            length += 1
            inversions += pin == "Q_N"
            flops.append(instance)
            net = pins["SCD"][0]
        elif BUFFER.match(cell) and "A" in pins:
            net = pins["A"][0]
        elif INVERTER.match(cell) and "A" in pins:
            inversions += 1
            net = pins["A"][0]
        else:
            raise ValueError(f"{module.name}: the chain into {port} passes {cell} {instance}, which is no scan cell or buffer")


def report_lengths(path):
    lengths = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) clock \S+ flops (\d+)", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    except OSError:
        pass
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="stitched netlists, the level's own and those of its partitions")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--report", help="chain report of the flow, to compare lengths with")
    parser.add_argument("--partition-report", help="chain report of the partition, whose chains take the top's first ports")
    parser.add_argument("-o", "--output", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    # Read the netlists
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: FAIL, no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    outputs = top.port_bits("scan_out") if top.directions.get("scan_out") == "output" else []
    if not outputs:
        sys.exit(f"scan_chains: FAIL, {arguments.top} has no scan_out port")
    expected = report_lengths(arguments.report) if arguments.report else {}

    # Partition n takes the top's scan ports from n times its own chain count
    if arguments.partition_report:
        inner = report_lengths(arguments.partition_report)
        partitions = sum(cell in modules for cell, _ in top.instances.values())
        for number in range(partitions):
            for index, length in inner.items():
                expected.setdefault(number * len(inner) + index, length)

    if expected:
        print(f"scan_chains: lengths compared with the flow's reports for chains {', '.join(map(str, sorted(expected)))}")
    else:
        print("scan_chains: no chain report, so lengths come from the netlist alone")

    # Trace each chain from its output
    cache = {}
    rows = []
    faults = 0
    for port in sorted(outputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        try:
            length, inversions, start, flops = trace(modules, top, port, cache)
        except ValueError as error:
            print(f"scan_chains: chain {index}: FAIL, {error}")
            faults += 1
            if index in expected:
                print(f"scan_chains: chain {index}: flushed at the {expected[index]} flops of the flow's report")
                rows.append((index, expected[index], 0))
            continue
        start_index = int(re.search(r"\[(\d+)\]", start).group(1))
        note = ""
        if start_index != index:
            note = f", FAIL: starts at {start}"
            faults += 1
        elif length == 0:
            note = ", FAIL: no flop"
            faults += 1
        if index in expected and expected[index] != length:
            note += f", FAIL: the flow's report gives {expected[index]}"
            faults += 1
        print(f"scan_chains: chain {index}: {length} flops, {inversions} inversions, "
              f"first {flops[-1] if flops else '-'}, last {flops[0] if flops else '-'}{note}")
        rows.append((index, length, inversions % 2))

    # Write the table that the testbench reads
    with open(arguments.output, "w") as handle:
        for index, length, parity in rows:
            handle.write(f"{index} {length} {parity}\n")
    total = sum(row[1] for row in rows)
    print(f"scan_chains: {len(rows) - faults} of {len(outputs)} chains traced whole, {total} flops")
    if faults:
        print(f"scan_chains: FAIL, {faults} of {len(outputs)} chains broken or of the wrong length")
        sys.exit(1)


if __name__ == "__main__":
    main()
