#!/usr/bin/env python3
"""Standalone constraints for the hand-off views."""

import os
import re
import sys

MODES = ["func", "shift", "bist"]
INLINE = re.compile(r"^\s*source\s+.*?(qufu_fxrx_\w+\.sdc)\]?\s*$")


def standalone(folder, name, seen=()):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit(f"view_sdc: {path} is missing")
    if name in seen:
        sys.exit(f"view_sdc: {name} sources itself")
    lines = []
    comments = []
    skipping = 0
    for line in open(path).read().splitlines():
        stripped = line.strip()

        # Drop the lookup of the shared file, which is inlined below
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        if "constraints_dir" in line and not INLINE.match(line):
            comments = []
            skipping = line.count("{") - line.count("}")
            continue

        if stripped.startswith("#"):
            comments.append(line)
            continue
        lines.extend(comments)
        comments = []
        match = INLINE.match(line)
        if match:
            lines.append(f"# {match.group(1)}")
            lines.extend(body(standalone(folder, match.group(1), seen + (name,))))
        else:
            lines.append(line)
    return lines + comments


def body(lines):
    """Leave out the included file's title line."""
    return lines[1:] if lines and lines[0].startswith("# Qufu-FXRX") else lines


def write(path, title, source, lines):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write(f"# Written by views/view_sdc.py from constraints/{source}; do not edit.\n\n")
        handle.write("\n".join(body(lines)).strip() + "\n")
    print(f"view_sdc: wrote {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_sdc.py CONSTRAINTS_DIR OUT_DIR")
    folder, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)

    # Write each mode on its own
    for mode in MODES:
        lines = standalone(folder, f"qufu_fxrx_{mode}.sdc")
        write(os.path.join(out, f"qufu_fxrx_{mode}.sdc"), f"Qufu-FXRX {mode} mode",
              f"qufu_fxrx_{mode}.sdc", lines)

    # Write the model's constraints: functional, with no outside driver
    # write_timing_model counts a driving cell on the clock port into every
    # arc, so the model SDC leaves set_driving_cell out.
    lines = standalone(folder, "qufu_fxrx_func.sdc")
    kept = [line for line in lines if not line.strip().startswith("set_driving_cell")]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        sys.exit("view_sdc: the functional SDC has no set_driving_cell to leave out")
    text = "\n".join(kept)
    for clock in ["core_clk", "ring_clk"]:
        if not re.search(rf"create_clock\s+-name\s+{clock}\b", text):
            sys.exit(f"view_sdc: no clock {clock} in the functional SDC")
    write(os.path.join(out, "qufu_fxrx_model.sdc"),
          "Qufu-FXRX timing model constraints: functional mode without the outside driver",
          "qufu_fxrx_func.sdc", kept)
    print(f"view_sdc: left out {dropped} set_driving_cell line(s) for the model")


if __name__ == "__main__":
    main()
