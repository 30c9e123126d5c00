#!/usr/bin/env python3
"""Wrapper netlist around one instance of the timing model."""

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_wrapper.py NETLIST WRAPPER")
    netlist, wrapper = sys.argv[1:]
    try:
        handle = open(netlist)
    except OSError:
        sys.exit(f"model_wrapper: {netlist} is missing")

    # Read the block's port declarations
    ports = []
    inside = False
    for line in handle:
        if re.match(r"^\s*module\s+qufu_fxrx\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = DECLARATION.match(line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif ports and re.match(r"^\s*\w+\s+\\?\S+\s*\(", line):
            break
    if not ports:
        sys.exit(f"model_wrapper: no module qufu_fxrx with ports in {netlist}")

    # Connect every port straight through
    names = [name for _, _, name in ports]
    lines = ["// Wrapper of the qufu_fxrx timing model, written by views/model_wrapper.py; do not edit.",
             f"module qufu_fxrx_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  qufu_fxrx u_block (\n    {connections});", "endmodule"]
    with open(wrapper, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"model_wrapper: {len(ports)} ports, written to {wrapper}")


if __name__ == "__main__":
    main()
