#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist"""

import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import children, expression, group_name, parse_groups  # noqa: E402

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}
REGISTER = re.compile(r"sg13g2_s?df\w+$")
BOUNDARY = re.compile(r"sg13g2_(s?lgcp|dl[hl]r?q?|sighold)_\d+$|RM_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(instance):
    """Register name of the RTL: the instance name up to the mapping suffix."""
    return instance.split("$")[0]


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


class Netlist:
    """One flat module: instances, their pin nets, drivers and loads."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not match:
            sys.exit(f"eco_patch: no module {top} in {path}")
        self.path = path
        self.widths = {}
        self.directions = {}
        self.instances = {}
        statements = match.group(2).split(";")
        for statement in statements:
            self.declare(statement.strip())
        for statement in statements:
            self.read(statement.strip())
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.split("[")[0] in MACRO_OUTPUTS:
                    if net in self.drivers:
                        sys.exit(f"eco_patch: {path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def declare(self, statement):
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

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        if not expression:
            return []
        if re.fullmatch(r"\d+'[bBhH][0-9a-fA-FxXzZ]+", expression):
            sys.exit(f"eco_patch: {self.path}: constant connection {expression} is not handled")
        match = re.fullmatch(rf"({NAME})\s*\[(\d+):(\d+)\]", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{clean(match.group(1))}[{bit}]" for bit in range(high, low + step, step)]
        match = re.fullmatch(rf"({NAME})\s*\[(\d+)\]", expression)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        name = clean(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, statement):
        if not statement or re.match(r"(input|output|inout|wire|endmodule)\b", statement):
            return
        if statement.startswith("assign"):
            sys.exit(f"eco_patch: {self.path}: assign statements are not handled")
        match = re.match(rf"({NAME})\s+({NAME})\s*\((.*)\)$", statement, re.S)
        if not match:
            return
        cell, instance = match.group(1), clean(match.group(2))
        pins = {}
        for connection in split_top(match.group(3)):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                continue
            bits = self.expand(pin.group(2))
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        self.instances[instance] = (cell, pins)

    def registers(self):
        """Registers by their RTL name."""
        found = {}
        for instance, (cell, _) in self.instances.items():
            if REGISTER.match(cell):
                name = base_name(instance)
                if name in found:
                    sys.exit(f"eco_patch: {self.path}: two registers named {name}")
                found[name] = instance
        return found

    def is_input(self, net):
        return self.directions.get(net.split("[")[0]) == "input"


def smt_function(function):
    """A Liberty function as an SMT-LIB term over its pin names."""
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
            result = f"(not {primary()})"
        elif token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        else:
            result = "{" + token + "}"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def combine(operator, terms):
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return combine("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return combine("xor", terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return combine("or", terms)

    return either()


class Solver:
    """Proofs that two nets of two netlists carry the same function of the shared leaves."""

    def __init__(self, functions):
        self.functions = functions
        self.names = {}
        self.lines = []

    def leaf(self, key):
        if key not in self.names:
            self.names[key] = f"l{len(self.names)}"
            self.lines.append(f"(declare-const {self.names[key]} Bool)")
        return self.names[key]

    def term(self, netlist, tag, net):
        key = (tag, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current in netlist.drivers:
                instance, pin = netlist.drivers[current]
                cell, pins = netlist.instances[instance]
                if REGISTER.match(cell):
                    self.names[(tag, current)] = self.leaf(f"register {base_name(instance)} {pin}")
                elif BOUNDARY.match(cell):
                    self.names[(tag, current)] = self.leaf(f"boundary {instance} {pin}")
                elif cell in TIE:
                    self.names[(tag, current)] = "true" if cell == "sg13g2_tiehi" else "false"
                else:
                    inputs = {name: bit for name, bit in pins.items() if name not in OUTPUTS and name not in ("VDD", "VSS")}
                    missing = [bit for bit in inputs.values() if (tag, bit) not in self.names]
                    if missing:
                        stack += missing
                        continue
                    body = self.functions[(cell, pin)]
                    for name, bit in inputs.items():
                        body = body.replace("{" + name + "}", self.names[(tag, bit)])
                    name = f"{tag}{len(self.names)}"
                    self.lines.append(f"(define-fun {name} () Bool {body})")
                    self.names[(tag, current)] = name
            elif netlist.is_input(current):
                self.names[(tag, current)] = self.leaf(f"port {current}")
            else:
                sys.exit(f"eco_patch: {netlist.path}: net {current} has no driver")
            stack.pop()
        return self.names[key]

    def equal(self, pairs, path):
        """Prove each pair of terms equal with the solver; True for each pair proved."""
        lines = list(self.lines)
        for first, second in pairs:
            lines += ["(push 1)", f"(assert (distinct {first} {second}))", "(check-sat)", "(pop 1)"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            sys.exit(f"eco_patch: the solver gave no answer for every proof in {path}: {result.stdout[:200]} "
                     f"{result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


def cell_functions(liberty):
    """Output functions of the combinational cells, as Python expressions on their pins."""
    with open(liberty) as handle:
        root = parse_groups(handle.read())
    functions = {}
    smt = {}
    for library in children(root, "library"):
        for cell in children(library, "cell"):
            if children(cell, "ff") or children(cell, "latch") or "clock_gating_integrated_cell" in cell[2]:
                continue
            for pin in children(cell, "pin"):
                function = pin[2].get("function")
                if pin[2].get("direction", "").strip('"') == "output" and function:
                    text = expression(function.strip('"')).replace("1'b0", "0").replace("1'b1", "(-1)")
                    functions[(group_name(cell), group_name(pin))] = compile(text, group_name(cell), "eval")
                    smt[(group_name(cell), group_name(pin))] = smt_function(function.strip('"'))
    return functions, smt


def simulate(netlist, functions, leaf_values, words):
    """Values of every register and macro input and output port, over random leaf values."""
    memo = {}

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = [random.getrandbits(64) for _ in range(words)]
        return leaf_values[key]

    def value(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in netlist.drivers:
                instance, pin = netlist.drivers[current]
                cell, pins = netlist.instances[instance]
                if REGISTER.match(cell):
                    memo[current] = leaf(f"register {base_name(instance)} {pin}")
                elif BOUNDARY.match(cell):
                    memo[current] = leaf(f"boundary {instance} {pin}")
                elif cell in TIE:
                    memo[current] = [-1 if cell == "sg13g2_tiehi" else 0] * words
                else:
                    inputs = {name: bit for name, bit in pins.items() if name not in OUTPUTS and name not in ("VDD", "VSS")}
                    missing = [bit for bit in inputs.values() if bit not in memo]
                    if missing:
                        stack += missing
                        continue
                    function = functions.get((cell, pin))
                    if function is None:
                        sys.exit(f"eco_patch: no function for {cell}/{pin}")
                    memo[current] = [eval(function, {}, {name: memo[bit][word] for name, bit in inputs.items()})
                                     & 0xFFFFFFFFFFFFFFFF for word in range(words)]
            elif netlist.is_input(current):
                memo[current] = leaf(f"port {current}")
            else:
                sys.exit(f"eco_patch: {netlist.path}: net {current} has no driver")
            stack.pop()
        return memo[net]

    values = {}
    for instance, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell) or BOUNDARY.match(cell):
            for pin, net in pins.items():
                if pin not in OUTPUTS and pin.split("[")[0] not in MACRO_OUTPUTS and pin not in ("VDD", "VSS"):
                    name = base_name(instance) if REGISTER.match(cell) else instance
                    values[f"{name}/{pin}"] = value(net)
    for name, direction in netlist.directions.items():
        if direction == "output":
            for bit in netlist.expand(name):
                if bit in netlist.drivers or netlist.is_input(bit):
                    values[f"port/{bit}"] = value(bit)
    return values, memo


def tcl_name(name):
    """A name as the layout database keeps it, inside braces."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], metavar="FLOP=SCAN_FLOP",
                        help="scan flop that replaces a plain flop")
    parser.add_argument("--scan-report", help="chain report of the start database")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells, for their functions")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance of a module that the patch changes; all its registers get the new logic")
    parser.add_argument("--words", type=int, default=16, help="random 64-bit words for each input of the logic")
    parser.add_argument("--tcl", required=True, help="patch to write, as layout database commands")
    parser.add_argument("--summary", required=True, help="figures of the patch, as JSON")
    parser.add_argument("--new-scan-report", help="chain report with the new flops")
    arguments = parser.parse_args()
    twins = dict(item.split("=", 1) for item in arguments.scan_twin)

    print(f"eco_patch: reading {arguments.start}, {arguments.old} and {arguments.new}")
    start = Netlist(arguments.start, arguments.top)
    old = Netlist(arguments.old, arguments.top)
    new = Netlist(arguments.new, arguments.top)
    start_registers = start.registers()
    old_registers = old.registers()
    new_registers = new.registers()

    # Find the registers whose logic changed, by simulating both netlists on the same random
    # values of every register output and input. A change that this misses leaves the patched
    # database unequal to the new netlist, which the equivalence check then shows.
    random.seed(1)
    functions, smt = cell_functions(arguments.liberty)
    leaf_values = {}
    old_values, _ = simulate(old, functions, leaf_values, arguments.words)
    new_values, new_nets = simulate(new, functions, leaf_values, arguments.words)
    changed_pins = sorted(key for key in new_values if old_values.get(key) != new_values[key])
    print(f"eco_patch: {len(changed_pins)} register, macro and port inputs differ over "
          f"{64 * arguments.words} random values")
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"eco_patch: registers removed by the patch are not handled: {removed[:5]}")
    unhandled = [key for key in changed_pins
                 if key.startswith("port/") or base_name(key.split("/")[0]) not in new_registers]
    if unhandled:
        sys.exit(f"eco_patch: changed logic in front of ports or macros is not handled: {unhandled[:5]}")
    added_registers = sorted(set(new_registers) - set(old_registers))
    changed_registers = sorted({key.rsplit("/", 1)[0] for key in changed_pins}
                               | {name for name in new_registers for scope in arguments.scope
                                  if name.startswith(scope + ".")})
    for name in changed_registers:
        if name not in added_registers and name not in start_registers:
            sys.exit(f"eco_patch: register {name} is missing from the start database")
    print(f"eco_patch: {len(changed_registers)} registers to check, {len(added_registers)} of them new")
    for key in changed_pins:
        pin = key.rsplit("/", 1)[1]
        if pin not in ("D",) and key.rsplit("/", 1)[0] not in added_registers:
            sys.exit(f"eco_patch: register pin {key} changed, which only a D input may")

    # Simulate the start database on the same values. Its nets that already carry a function
    # of the new logic are used as they stand, so only the logic that is really new is added.
    # Buffers and delay cells come last, to reuse a net nearest its source.
    _, start_nets = simulate(start, functions, leaf_values, arguments.words)
    reuse = {}
    for net, words in start_nets.items():
        if net not in start.drivers or net in ("VDD", "VSS"):
            continue
        cell = start.instances[start.drivers[net][0]][0]
        if BOUNDARY.match(cell) or PHYSICAL.match(cell):
            continue
        rank = 1 if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) else 0
        key = tuple(words)
        if key not in reuse or rank < reuse[key][0]:
            reuse[key] = (rank, net)

    # Leave a register alone where its D input already carries the new function, as the
    # registers of a changed module mostly do
    solver = Solver(smt)
    candidates = [name for name in changed_registers if name in start_registers
                  and tuple(new_nets[new.instances[new_registers[name]][1]["D"]])
                  == tuple(start_nets[start.instances[start_registers[name]][1]["D"]])]
    proofs = solver.equal([(solver.term(new, "a", new.instances[new_registers[name]][1]["D"]),
                            solver.term(start, "b", start.instances[start_registers[name]][1]["D"]))
                           for name in candidates], os.path.splitext(arguments.summary)[0] + "_kept.smt2")
    kept = [name for name, proved in zip(candidates, proofs) if proved]
    print(f"eco_patch: {len(candidates) - len(kept)} registers that simulation could not tell apart differ")
    changed_registers = [name for name in changed_registers if name not in kept]
    print(f"eco_patch: {len(kept)} registers of the changed modules keep their logic, "
          f"{len(changed_registers)} take new logic, {len(added_registers)} of them new")

    # Collect the new logic in front of the changed D inputs. Each net taken from the start
    # database is proved equal by the solver, and the collection is repeated without any
    # that fails.
    refused = set()
    for attempt in range(10):
        cone = []
        seen = set()
        leaves = set()
        reused = {}
        stack = [new.instances[new_registers[name]][1]["D"] for name in changed_registers]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in new.drivers:
                leaves.add(net)
                continue
            found = reuse.get(tuple(new_nets[net]))
            if found and (net, found[1]) not in refused:
                reused[net] = found[1]
                leaves.add(net)
                continue
            instance, _ = new.drivers[net]
            cell, pins = new.instances[instance]
            if REGISTER.match(cell) or BOUNDARY.match(cell) or cell in TIE:
                leaves.add(net)
                continue
            cone.append(instance)
            stack += [bit for name, bit in pins.items() if name not in OUTPUTS and name not in ("VDD", "VSS")]
        pairs = sorted(reused.items())
        proofs = solver.equal([(solver.term(new, "a", net), solver.term(start, "b", name)) for net, name in pairs],
                              os.path.splitext(arguments.summary)[0] + "_reuse.smt2")
        failed = [pair for pair, proved in zip(pairs, proofs) if not proved]
        print(f"eco_patch: {len(pairs) - len(failed)} of {len(pairs)} nets of the start database proved equal")
        if not failed:
            break
        refused.update(failed)
    else:
        sys.exit("eco_patch: the nets to take from the start database did not settle")
    cone = sorted(set(cone))
    print(f"eco_patch: {len(cone)} cells of new logic, {len(leaves)} nets into it, {len(reused)} of them "
          f"taken from the start database's logic")

    # Map the nets into the new logic onto the start database
    net_map = {net: ("start", name) for net, name in reused.items()}
    ties = []
    for net in sorted(leaves):
        if net in reused:
            continue
        if net in new.drivers:
            instance, pin = new.drivers[net]
            cell, _ = new.instances[instance]
            if REGISTER.match(cell):
                name = base_name(instance)
                if name in added_registers:
                    net_map[net] = ("new", f"eco_net_{name}_{pin}")
                    continue
                mapped = start.instances[start_registers[name]][1].get(pin)
                if mapped is None:
                    sys.exit(f"eco_patch: register {name} has no pin {pin} in the start database")
                net_map[net] = ("start", mapped)
            elif cell in TIE:
                ties.append((net, cell))
            else:
                mapped = start.instances.get(instance, (None, {}))[1].get(pin)
                if mapped is None:
                    sys.exit(f"eco_patch: {instance}/{pin} is missing from the start database")
                net_map[net] = ("start", mapped)
        elif new.is_input(net):
            # Take an input port behind its buffer, which the ports check asks for
            buffered = [load for load in start.loads.get(net, []) if start.instances[load[0]][0].startswith("sg13g2_buf_")]
            if len(start.loads.get(net, [])) == 1 and buffered:
                net_map[net] = ("start", start.instances[buffered[0][0]][1]["X"])
            else:
                net_map[net] = ("start", net)
        else:
            sys.exit(f"eco_patch: net {net} of the new logic has no driver")

    # Find the start database's gates that drive only the old D inputs
    disconnected = {(start_registers[name], "D") for name in changed_registers if name in start_registers}
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for name in reused.values():
        load_count[name] = load_count.get(name, 0) + 1
    for instance, pin in disconnected:
        load_count[start.instances[instance][1]["D"]] -= 1
    dead = set()
    queue = [start.instances[instance][1]["D"] for instance, _ in disconnected]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or start.directions.get(net.split("[")[0]) == "output" or net not in start.drivers:
            continue
        instance, _ = start.drivers[net]
        cell, pins = start.instances[instance]
        if instance in dead or REGISTER.match(cell) or BOUNDARY.match(cell) or PHYSICAL.match(cell):
            continue
        outputs = [bit for name, bit in pins.items() if name in OUTPUTS]
        if any(load_count.get(bit, 0) > 0 for bit in outputs):
            continue
        dead.add(instance)
        for name, bit in pins.items():
            if name not in OUTPUTS and name not in ("VDD", "VSS"):
                load_count[bit] -= 1
                queue.append(bit)
    dead = sorted(dead)
    print(f"eco_patch: {len(dead)} cells of the start database drive only the replaced logic")

    # Siblings give each new register its clock, reset and scan enable, and its place in a
    # chain. New registers are spread over the clock leaves, at most two on a leaf, and the
    # layout stage keeps every leaf within the fanout limit.
    siblings = {}
    net_siblings = {}
    leaf_loads = collections.Counter()
    for name in added_registers:
        new_pins = new.instances[new_registers[name]][1]
        candidates = [other for other in new_registers
                      if other in start_registers and other not in added_registers
                      and new.instances[new_registers[other]][1].get("CLK") == new_pins.get("CLK")
                      and new.instances[new_registers[other]][1].get("RESET_B") == new_pins.get("RESET_B")]
        if not candidates:
            sys.exit(f"eco_patch: new register {name} has no register of the same clock and reset")
        prefix = re.sub(r"\[\d+\]$", "", name)
        scope = name.rsplit(".", 1)[0]
        candidates.sort(key=lambda other: (not other.startswith(prefix), not other.startswith(scope), other))
        for other in candidates:
            clock = start.instances[start_registers[other]][1]["CLK"]
            if leaf_loads[clock] < 2:
                net_siblings[name] = other
                leaf_loads[clock] += 1
                break
        else:
            sys.exit(f"eco_patch: new register {name} finds no clock leaf with room")
        for other in candidates:
            if other not in siblings.values() and len(chain_followers(start, start_registers[other])) == 1:
                siblings[name] = other
                break
        else:
            sys.exit(f"eco_patch: new register {name} has no sibling inside a chain")

    # Write the patch
    lines = ["# Functional ECO patch, generated by scripts/eco_patch.py; do not edit",
             f"# start {arguments.start}", f"# new logic {arguments.new}", "",
             "set block [ord::get_db_block]",
             "set eco_added {}",
             "set eco_touched {}",
             "proc eco_master {name} {",
             "    set master [[ord::get_db] findMaster $name]",
             "    if {$master eq \"NULL\"} { error \"eco: no master $name\" }",
             "    return $master",
             "}",
             "proc eco_inst {name} {",
             "    set inst [[ord::get_db_block] findInst $name]",
             "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
             "    return $inst",
             "}",
             "proc eco_net {name} {",
             "    set net [[ord::get_db_block] findNet $name]",
             "    if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
             "    return $net",
             "}",
             "proc eco_connect {inst pin net} {",
             "    set iterm [$inst findITerm $pin]",
             "    if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }",
             "    if {[$iterm getNet] ne \"NULL\"} {",
             "        lappend ::eco_touched [[$iterm getNet] getName]",
             "        $iterm disconnect",
             "    }",
             "    $iterm connect $net",
             "    lappend ::eco_touched [$net getName]",
             "}",
             "proc eco_remove {inst} {",
             "    foreach iterm [$inst getITerms] {",
             "        if {[$iterm getNet] ne \"NULL\" && ![[$iterm getNet] isSpecial]} {",
             "            lappend ::eco_touched [[$iterm getNet] getName]",
             "        }",
             "    }",
             "    odb::dbInst_destroy $inst",
             "}",
             ""]
    created_nets = {}

    def net_ref(net):
        """Tcl that gives the database net for a net of the new logic."""
        if net in net_map:
            kind, name = net_map[net]
            if kind == "start":
                return f"[eco_net {tcl_name(name)}]"
            return created_nets[name]
        return created_nets[net]

    counter = 0
    register_nets = {f"eco_net_{name}_{pin}" for name in added_registers
                     for pin in ("Q", "Q_N") if pin in new.instances[new_registers[name]][1]}
    for net in sorted((set(seen) - leaves) | register_nets):
        variable = f"$eco_nets({counter})"
        lines.append(f"set eco_nets({counter}) [odb::dbNet_create $block eco_net_{counter}]")
        created_nets[net] = variable
        counter += 1
    lines.append("")

    # Tie cells for constants of the new logic
    tie_count = 0
    for net, cell in ties:
        variable = f"$eco_nets({counter})"
        lines.append(f"set eco_nets({counter}) [odb::dbNet_create $block eco_net_{counter}]")
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {cell}] eco_tie_{tie_count}]")
        lines.append(f"eco_connect $inst {TIE[cell]} {variable}")
        lines.append("lappend eco_added $inst")
        created_nets[net] = variable
        net_map.pop(net, None)
        counter += 1
        tie_count += 1

    # New registers, as scan flops beside their siblings
    chain_moves = []
    for name in added_registers:
        cell, pins = new.instances[new_registers[name]]
        master = twins.get(cell, cell)
        sibling = start.instances[start_registers[net_siblings[name]]]
        lines.append(f"# new register {name}, clocked as {net_siblings[name]}, chained after {siblings[name]}")
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {master}] {tcl_name(new_registers[name])}]")
        lines.append("lappend eco_added $inst")
        for pin in ("CLK", "RESET_B", "SCE"):
            lines.append(f"eco_connect $inst {pin} [eco_net {tcl_name(sibling[1][pin])}]")
        for pin in ("Q", "Q_N"):
            if pin in pins:
                lines.append(f"eco_connect $inst {pin} {created_nets[f'eco_net_{name}_{pin}']}")
        chain_moves.append((name, siblings[name]))
        lines.append("")

    # New logic
    for index, instance in enumerate(cone):
        cell, pins = new.instances[instance]
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {cell}] eco_cell_{index}]")
        lines.append("lappend eco_added $inst")
        for pin, net in sorted(pins.items()):
            if pin in ("VDD", "VSS"):
                continue
            lines.append(f"eco_connect $inst {pin} {net_ref(net)}")
    lines.append("")

    # Turn each changed register to its new D input
    for name in changed_registers:
        d_net = new.instances[new_registers[name]][1]["D"]
        instance = new_registers[name] if name in added_registers else start_registers[name]
        lines.append(f"eco_connect [eco_inst {tcl_name(instance)}] D {net_ref(d_net)}")
    lines.append("")

    # Put each new flop on its sibling's chain, right after the sibling
    report_order = {}
    for name, sibling in chain_moves:
        sibling_instance = start_registers[sibling]
        q_net = start.instances[sibling_instance][1]["Q"]
        follower, pin = chain_followers(start, sibling_instance)[0]
        new_instance = new_registers[name]
        lines.append(f"eco_connect [eco_inst {tcl_name(new_instance)}] SCD [eco_net {tcl_name(q_net)}]")
        lines.append(f"eco_connect [eco_inst {tcl_name(follower)}] {pin} "
                     f"{created_nets[f'eco_net_{name}_Q']}")
        report_order[sibling_instance] = new_instance
    lines.append("")

    # Remove the gates that drove only the replaced logic
    for instance in dead:
        lines.append(f"eco_remove [eco_inst {tcl_name(instance)}]")
    lines.append("foreach net [$block getNets] {")
    lines.append("    if {[$net getSigType] eq \"SIGNAL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    lines.append("        odb::dbNet_destroy $net")
    lines.append("    }")
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "changed_registers": changed_registers,
        "added_registers": added_registers,
        "new_logic_cells": len(cone),
        "tie_cells": tie_count,
        "removed_cells": dead,
        "chain_siblings": siblings,
        "net_siblings": net_siblings,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)

    # Write the chain report with each new flop after its sibling
    if arguments.scan_report and arguments.new_scan_report:
        escaped = {tcl_name(key)[1:-1]: tcl_name(value)[1:-1] for key, value in report_order.items()}
        with open(arguments.scan_report) as handle:
            text = handle.read().splitlines()
        chains = []
        for line in text:
            if line.startswith("chain "):
                chains.append([line, []])
            elif line.strip():
                chains[-1][1].append(line.strip())
                if line.strip() in escaped:
                    chains[-1][1].append(escaped.pop(line.strip()))
        if escaped:
            sys.exit(f"eco_patch: {len(escaped)} siblings are missing from {arguments.scan_report}")
        with open(arguments.new_scan_report, "w") as handle:
            for header, flops in chains:
                header = re.sub(r"flops \d+", f"flops {len(flops)}", header)
                header = re.sub(r"last \S+", f"last {flops[-1]}", header)
                handle.write(header + "\n")
                for flop in flops:
                    handle.write(f"  {flop}\n")
    print(f"eco_patch: wrote {arguments.tcl} and {arguments.summary}")


def chain_followers(netlist, register):
    """Pins on a register's output that lead to the next scan data input."""
    net = netlist.instances[register][1]["Q"]
    return [(instance, pin) for instance, pin in netlist.loads.get(net, [])
            if pin == "SCD" or (netlist.instances[instance][0].startswith(("sg13g2_buf_", "sg13g2_dlygate"))
                                and chain_follows(netlist, instance))]


def chain_follows(netlist, instance):
    """True when a buffer's output reaches a scan data pin through buffers alone."""
    net = netlist.instances[instance][1].get("X")
    for _ in range(64):
        loads = netlist.loads.get(net, [])
        if len(loads) != 1:
            return False
        load, pin = loads[0]
        if pin == "SCD":
            return True
        cell = netlist.instances[load][0]
        if not cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return False
        net = netlist.instances[load][1].get("X")
    return False


if __name__ == "__main__":
    main()
