#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST.v OUT.v TOP PORT..")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Find the top's header
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {source}")
    ports = [word.strip() for word in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(word for word in ports if word not in names)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    # Turn each declaration into a wire
    end_of_top = text.index("endmodule", start)
    body = text[start:end_of_top]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: found {count} declarations of output {name}")
    text = text[:start] + body + text[end_of_top:]

    open(target, "w").write(text)
    print(f"remove_ports: {top} without {' '.join(sorted(names))} in {target}")


if __name__ == "__main__":
    main()
