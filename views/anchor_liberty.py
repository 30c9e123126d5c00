#!/usr/bin/env python3
"""Late and early timing models anchored to the flat block."""

import fnmatch
import re
import sys


def read_figures(path):
    """The flat block's figures with the block's derates, as {(port, figure, transition): (clock, ps)}."""
    figures = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, figure, transition, clock, plain, derated = line.rstrip("\n").split("\t")
        if derated != "-":
            figures[(port, figure, transition)] = (clock, float(derated))
    return figures


def read_loads(path):
    """set_load rules of the SDC, in order, as (value, patterns)."""
    rules = []
    for line in open(path):
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", line)
        if match:
            rules.append((float(match.group(1)), match.group(2).split()))
    if not rules:
        sys.exit(f"anchor_liberty: no set_load in {path}")
    return rules


def port_load(rules, port):
    load = 0.0
    for value, patterns in rules:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            load = value
    return load


def interpolate(axis, values, x):
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            x0, x1 = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)
    return values[0]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("anchor_liberty: unbalanced braces")


TABLE = re.compile(r'(cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)"')
CONSTRAINT = re.compile(r'((?:rise|fall)_constraint\(\w+\) \{[^}]*?values\()([^)]*)\)')
TIMING = re.compile(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (\w+);')


def numbers(text):
    return [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def move_numbers(text, shift):
    return re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + shift:.5f}", text)


def anchored_inputs(text, figures):
    """The model with each input's setup and hold constraint moved onto the flat block's worst."""
    pieces = []
    position = 0
    moved, kept = 0, []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : input;', text):
        port = match.group(1)
        end = group_end(text, match.start())
        group = text[match.start():end]
        changed = False
        for figure, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
            if (port, figure, "-") not in figures:
                continue
            clock, target = figures[(port, figure, "-")]
            for timing in TIMING.finditer(group):
                if timing.group(1) != clock or timing.group(2) != kind:
                    continue
                start = timing.start()
                stop = group_end(group, start)
                arc = group[start:stop]
                values = [v for values in CONSTRAINT.findall(arc) for v in numbers(values[1])]
                if not values:
                    continue
                shift = target - max(values)
                arc = CONSTRAINT.sub(lambda m: m.group(1) + move_numbers(m.group(2), shift) + ")", arc)
                group = group[:start] + arc + group[stop:]
                changed = True
        if changed:
            moved += 1
        elif "timing()" in group and "clock_tree_path" not in group:
            kept.append(port)
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), moved, kept


def anchored(text, figures, rules, figure):
    """The model with each clock-to-output table moved onto the flat block's figure."""
    pieces = []
    position = 0
    moved, kept = 0, []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;', text):
        port = match.group(1)
        end = group_end(text, match.start())
        group = text[match.start():end]
        pin_capacitance = re.search(r"capacitance : ([\d.]+);", group)
        load = port_load(rules, port) + (float(pin_capacitance.group(1)) if pin_capacitance else 0.0)
        missing = [t for t in ("rise", "fall") if (port, figure, t) not in figures]

        def move(table):
            axis = [float(v) for v in table.group(3).split(",")]
            values = [float(v) for v in table.group(4).split(",")]
            shift = figures[(port, figure, table.group(2))][1] - interpolate(axis, values, load)
            return table.group(1) + ",".join(f"{v + shift:.5f}" for v in values) + '"'

        if missing or "timing()" not in group:
            kept.append(port)
        else:
            group = TABLE.sub(move, group)
            moved += 1
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), moved, kept


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: anchor_liberty.py RAW_LIB FLAT_FIGURES SDC CORNER LATE_LIB EARLY_LIB")
    raw_path, figure_path, sdc_path, corner, late_path, early_path = sys.argv[1:]
    for path in (raw_path, figure_path, sdc_path):
        try:
            open(path).close()
        except OSError:
            sys.exit(f"anchor_liberty: {path} is missing")
    text = open(raw_path).read()
    figures = read_figures(figure_path)
    rules = read_loads(sdc_path)
    name = f"qufu_fxrx_{corner}"
    if f"library ({name})" not in text:
        sys.exit(f"anchor_liberty: {raw_path} is not library {name}")

    # Carry the block's derates in the input constraints
    # write_timing_model leaves out set_timing_derate, and a chip's derate
    # never reaches the checks inside a model. Each input's setup and hold
    # constraint is moved so that its worst equals the flat block's with the
    # block's derates.
    text, inputs_moved, inputs_kept = anchored_inputs(text, figures)
    if inputs_moved == 0:
        sys.exit("anchor_liberty: no input of the model has figures")
    print(f"anchor_liberty: {inputs_moved} inputs anchored to their setup and hold constraint with derates")
    if inputs_kept:
        print(f"anchor_liberty: note: {len(inputs_kept)} inputs have no figure and keep the model's values: "
              + " ".join(inputs_kept[:8]) + (" ..." if len(inputs_kept) > 8 else ""))

    # Anchor the late and the early clock-to-output at the SDC's load
    # write_timing_model keeps only the late clock-to-output. With extracted
    # wires it also counts the port's own wire twice, once in the table and
    # once as the pin's capacitance, which a reader adds to the load: 6 to
    # 27 ps too late at SS. Each table is moved onto the flat figure, with
    # the block's derates, at the load that a reader sees (the SDC's plus
    # the pin's), and keeps the output driver's slope. Clock latencies are
    # left as written.
    for figure, path, library in (("late", late_path, name), ("early", early_path, f"{name}_early")):
        body, moved, kept = anchored(text, figures, rules, figure)
        if moved == 0:
            sys.exit(f"anchor_liberty: no output of the model has {figure} figures")
        body = body.replace(f"library ({name})", f"library ({library})", 1)
        header = (f"/* Timing model of qufu_fxrx at {corner}, {figure} clock-to-output, with the block's own\n"
                  f"   derates. Written by views/anchor_liberty.py from write_timing_model's\n"
                  f"   {raw_path.split('/')[-1]} and the flat block's port timing; do not edit. */\n")
        with open(path, "w") as handle:
            handle.write(header + body)
        print(f"anchor_liberty: {moved} outputs anchored to their {figure} clock-to-output, written to {path}")
        if kept:
            print(f"anchor_liberty: note: {len(kept)} outputs have no {figure} path and keep the model's values: "
                  + " ".join(kept[:8]) + (" ..." if len(kept) > 8 else ""))


if __name__ == "__main__":
    main()
