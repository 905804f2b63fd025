#!/usr/bin/env python3
"""Partition view: add a shift-mode clock pin's insertion to the functional view."""

import argparse
import re
import sys
from pathlib import Path

INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"view_insertion: FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def pin_group(text, pin, source):
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
    if not match:
        fail(f"{source} has no pin {pin}")
    return match.start(), group_end(text, match.start())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--insertion", required=True, help="view written in the mode that clocks the pin")
    parser.add_argument("view", help="functional view, rewritten in place")
    args = parser.parse_args()

    for path in (args.insertion, args.view):
        if not Path(path).is_file():
            fail(f"missing {path}")
    source = Path(args.insertion).read_text()
    view = Path(args.view).read_text()

    # Take the insertion groups of the pin and the templates that they use
    start, end = pin_group(source, args.pin, args.insertion)
    block = source[start:end]
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", block):
        group = block[match.start():group_end(block, match.start())]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if kind and kind.group(1) in INSERTION_TYPES:
            groups.append(group)
    kinds = sorted(re.search(r"timing_type\s*:\s*(\w+)", group).group(1) for group in groups)
    if kinds != sorted(INSERTION_TYPES):
        fail(f"{args.insertion}: pin {args.pin} has insertion groups {kinds}, expected {list(INSERTION_TYPES)}")

    templates = sorted({name for group in groups for name in re.findall(r"\((\w+)\)\s*\{", group)} - {"scalar"})
    definitions = []
    for name in templates:
        match = re.search(r"^\s*lu_table_template\(%s\)\s*\{" % re.escape(name), source, re.M)
        if not match:
            fail(f"{args.insertion}: no template {name}")
        new_name = f"{args.pin}_insertion_{len(definitions)}"
        definition = source[match.start():group_end(source, match.start())]
        definitions.append(definition.replace(f"({name})", f"({new_name})", 1))
        groups = [re.sub(r"\(%s\)(\s*\{)" % re.escape(name), f"({new_name})\\1", group) for group in groups]

    # Refuse a view that already carries the pin's insertion
    start, end = pin_group(view, args.pin, args.view)
    block = view[start:end]
    if any(kind in block for kind in INSERTION_TYPES):
        fail(f"{args.view}: pin {args.pin} already has insertion groups")

    # Mark the pin as a clock and close it with the insertion groups
    direction = re.search(r"direction\s*:\s*input\s*;\n", block)
    if not direction:
        fail(f"{args.view}: pin {args.pin} is not an input")
    indent = re.match(r"\s*", block[direction.start() - 12:direction.start()].split("\n")[-1]).group(0)
    if not re.search(r"clock\s*:\s*true", block):
        block = block[:direction.end()] + f"{indent}clock : true;\n" + block[direction.end():]
    closing = block.rstrip().rfind("}")
    block = block[:closing] + "".join(f"  {group}\n    " for group in groups) + block[closing:]
    view = view[:start] + block + view[end:]

    # Put the templates after the library's last one
    last = list(re.finditer(r"^\s*lu_table_template\(\w+\)\s*\{", view, re.M))
    if not last:
        fail(f"{args.view}: no lu_table_template")
    at = group_end(view, last[-1].start())
    view = view[:at] + "".join(f"\n{definition}" for definition in definitions) + view[at:]

    Path(args.view).write_text(view)
    print(f"view_insertion: added {len(groups)} groups ({', '.join(kinds)}) of {args.pin} from {args.insertion} to {args.view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
