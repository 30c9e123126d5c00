#!/usr/bin/env python3
"""Tie the scan input of one cell in the middle of a chain low, for the negative run."""
import re
import sys

netlist_in, chains_file, chain_number, netlist_out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Find the middle cell of the chain
cells = []
current = None
with open(chains_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["chain"]:
            current = int(fields[1])
        elif current == chain_number and len(fields) == 3 and fields[0].isdigit():
            cells.append(fields[2])
if not cells:
    sys.exit(f"break_chain: chain {chain_number} not found in {chains_file}")
victim = cells[len(cells) // 2]

# Replace its SI connection
text = open(netlist_in).read()
start = text.find("\\" + victim + " ")
if start < 0:
    sys.exit(f"break_chain: instance {victim} not found in {netlist_in}")
end = text.find(";", start)
instance = text[start:end]
patched, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
if count != 1:
    sys.exit(f"break_chain: no single SI pin on {victim}")
open(netlist_out, "w").write(text[:start] + patched + text[end:])
print(f"break_chain: SI of {victim} (chain {chain_number}, position {len(cells) // 2}) tied low")
