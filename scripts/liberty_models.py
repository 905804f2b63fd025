#!/usr/bin/env python3
"""Verilog cell models from Liberty functions"""

import argparse
import re
import sys


def parse_groups(text):
    """Return the Liberty text as nested (kind, args, attributes, groups) tuples."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|'
                       r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(2):
            stack.pop()
        elif match.group(3):
            if match.group(5) == "{":
                group = (match.group(3), match.group(4).strip(), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(match.group(3), match.group(4).strip())
        elif match.group(6):
            stack[-1][2][match.group(6)] = match.group(7).strip().strip('"')
    if text[position:].strip():
        sys.exit(f"liberty_models: cannot read the Liberty file near: {text[position:position + 80]!r}")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def group_name(group):
    return group[1].strip('"')


def expression(function):
    """Turn a Liberty Boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" if "&" in term else term for term in terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" if "^" in term else term for term in terms)

    return either()


def storage_lines(kind, group, clock_pin):
    """Four-state register or latch: an unknown clear, preset or enable gives X."""
    state, state_n = [name.strip().strip('"') for name in group[1].split(",")]
    attributes = group[2]
    clear = expression(attributes["clear"]) if "clear" in attributes else "1'b0"
    preset = expression(attributes["preset"]) if "preset" in attributes else "1'b0"
    lines = [f"  reg {state};",
             f"  wire {state_n} = ~{state};",
             f"  wire clear = {clear};",
             f"  wire preset = {preset};"]
    if kind == "ff":
        lines += [f"  wire next_state = {expression(attributes['next_state'])};",
                  f"  always @(posedge {clock_pin} or posedge clear or posedge preset) begin",
                  f"    if (clear === 1'b1) {state} <= 1'b0;",
                  f"    else if (preset === 1'b1) {state} <= 1'b1;",
                  f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                  f"    else {state} <= next_state;",
                  "  end"]
    else:
        lines += [f"  wire enable = {expression(attributes['enable'])};",
                  f"  wire data = {expression(attributes['data_in'])};",
                  "  always @* begin",
                  f"    if (clear === 1'b1) {state} = 1'b0;",
                  f"    else if (preset === 1'b1) {state} = 1'b1;",
                  f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} = 1'bx;",
                  f"    else if (enable === 1'b1) {state} = data;",
                  f"    else if (enable !== 1'b0 && data !== {state}) {state} = 1'bx;",
                  "  end"]
    return lines


def clock_gate_lines(cell, pins):
    """Latch-based clock gate: the enables pass while the clock is low."""
    clock = next(name for name, attributes in pins if attributes.get("clock_gate_clock_pin") == "true")
    table = children(cell, "statetable")
    if table:
        inputs, state = re.findall(r'"([^"]*)"', table[0][1])
        inputs = inputs.split()
        state = state.strip()
    else:
        inputs = [clock] + [name for name, attributes in pins
                            if attributes.get("clock_gate_enable_pin") == "true"
                            or attributes.get("clock_gate_test_pin") == "true"]
        state = "int_GATE"
    enables = " | ".join(name for name in inputs if name != clock)
    return [f"  reg {state};",
            "  always @* begin",
            f"    if ({clock} === 1'b0) {state} = {enables};",
            f"    else if ({clock} !== 1'b1 && ({enables}) !== {state}) {state} = 1'bx;",
            "  end"]


def cell_model(cell):
    name = group_name(cell)
    pins = [(group_name(pin), pin[2]) for pin in children(cell, "pin")]
    ports = [(pin, attributes["direction"].strip('"')) for pin, attributes in pins
             if attributes.get("direction", "").strip('"') in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    for pin, direction in ports:
        lines.append(f"  {direction} {pin};")

    storage = children(cell, "ff") + children(cell, "latch")
    if "clock_gating_integrated_cell" in cell[2]:
        lines += clock_gate_lines(cell, pins)
    elif storage:
        group = storage[0]
        clock = None
        if group[0] == "ff":
            clock_expression = group[2]["clocked_on"]
            if re.fullmatch(r"[A-Za-z_]\w*", clock_expression):
                clock = clock_expression
            else:
                clock = "clocked_on"
                lines.append(f"  wire clocked_on = {expression(clock_expression)};")
        lines += storage_lines(group[0], group, clock)

    for pin, attributes in pins:
        if attributes.get("direction", "").strip('"') != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if not function:
            continue
        value = expression(function)
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="Liberty file of the cells")
    parser.add_argument("-o", "--output", required=True, help="Verilog file to write")
    parser.add_argument("--cells", default="*", help="glob of the cells to model")
    arguments = parser.parse_args()

    # Read the library
    with open(arguments.liberty) as handle:
        root = parse_groups(handle.read())
    libraries = children(root, "library")
    if not libraries:
        sys.exit("liberty_models: no library group")
    pattern = re.compile(arguments.cells.replace("*", ".*") + "$")
    cells = [cell for cell in children(libraries[0], "cell") if pattern.match(group_name(cell))]

    # Write one module a cell
    with open(arguments.output, "w") as handle:
        handle.write(f"// Cell models from {arguments.liberty.rsplit('/', 1)[-1]}\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for cell in cells:
            handle.write(cell_model(cell) + "\n\n")
    print(f"liberty_models: wrote {len(cells)} cell models to {arguments.output}")


if __name__ == "__main__":
    main()
