#!/usr/bin/env python3
# Toggle rates of the virus run

import argparse
import json
import os
import re
import sys

BANKS = 7
LANES = 8
LANE_BITS = 66
PAYLOAD_BITS = 128
BLOCKS_PER_CYCLE = 5
BLOCKS_PER_WORD = 2

# The virus complements every payload bit from one block to the next, but
# the words that follow each other on a bank or an output lane come from
# different clients in either phase, so about half their bits differ. The
# testbench holds out_block to 40% of bits changed between pairs, and each
# bus is held to that share of a transfer at the rate that the virus gives
# it: 2.5 words a cycle over 7 banks each way, 5 blocks a cycle over 8 lanes.
CHANGED_PER_TRANSFER = 0.40
BANK_FLOOR = CHANGED_PER_TRANSFER * BLOCKS_PER_CYCLE / BLOCKS_PER_WORD / BANKS
LANE_FLOOR = CHANGED_PER_TRANSFER * BLOCKS_PER_CYCLE / LANES

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The annotation loop that sign-off appends to the activity file
TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class CheckError(Exception):
    pass


def read_activity(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing activity file {path}")
    activity = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not trailer:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise CheckError(f"{path} line {number}: unparsed figures: {line}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
                continue
            trailer.append((number, line.strip()))
    for index, (number, text) in enumerate(trailer):
        if index >= len(TRAILER) or text != TRAILER[index]:
            raise CheckError(f"{path} line {number}: unparsed line: {text}")
    if len(trailer) != len(TRAILER):
        raise CheckError(f"{path} ends without the annotation loop")
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise CheckError(f"{path} has no figure {name}; was the power check run?")
    return figures


def read_bank_power(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing power report {path}")
    power = [0.0] * BANKS
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise CheckError(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[total])
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number}: unparsed line: {line.strip()}")
            match = re.match(r"g_bank\[(\d+)\]", fields[0])
            if match and int(match.group(1)) < BANKS:
                power[int(match.group(1))] += watts
    return power


def rates(activity, names, frequency):
    missing = [name for name in names if name not in activity]
    if missing:
        raise CheckError(f"no activity for {len(missing)} nets, first {missing[0]}")
    return [activity[name][0] / frequency for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off run's output folder, with activity/ and power/")
    folder = parser.parse_args().folder
    try:
        # Read the run
        print(f"toggle-rates: reading {folder}")
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        figures = read_report(os.path.join(folder, "report.json"))
        bank_power = read_bank_power(os.path.join(folder, "power", "instances.tsv"))
        if "core_clk" not in activity:
            raise CheckError("no activity for core_clk")
        frequency = activity["core_clk"][0] / 2
        print(f"toggle-rates: {len(activity)} pins and ports, core_clk at {frequency / 1e9:.3f} GHz, "
              f"{figures['workload_ns']:.0f} ns of workload, {figures['power_mw']:.1f} mW "
              f"({figures['macro_power_mw']:.1f} mW in the SRAMs)")

        # Gather the buses
        buses = []
        for bank in range(BANKS):
            macro = f"g_bank[{bank}].u_bank.u_payload.u_macro"
            buses.append((f"bank {bank} write data", BANK_FLOOR,
                          [f"{macro}.wd_in[{bit}]" for bit in range(PAYLOAD_BITS)]))
            buses.append((f"bank {bank} read data", BANK_FLOOR,
                          [f"{macro}.rd_out[{bit}]" for bit in range(PAYLOAD_BITS)]))
        buses.append(("out_block payload", LANE_FLOOR,
                      [f"out_block[{LANE_BITS * lane + bit}]" for lane in range(LANES) for bit in range(2, LANE_BITS)]))

        # Judge each bus
        failures = 0
        print(f"{'bus':22s} {'bits':>5s} {'mean':>7s} {'lowest':>7s} {'floor':>7s}  result   (transitions a bit a cycle)")
        for name, floor, nets in buses:
            values = rates(activity, nets, frequency)
            mean = sum(values) / len(values)
            stuck = sum(1 for value in values if value == 0)
            verdict = "pass"
            if mean < floor or stuck:
                verdict = "FAIL"
                failures += 1
            note = f", {stuck} bits never toggle" if stuck else ""
            print(f"{name:22s} {len(values):5d} {mean:7.3f} {min(values):7.3f} {floor:7.3f}  {verdict}{note}")
        print("toggle-rates: logic power of each bank (mW): "
              + ", ".join(f"{bank} {watts * 1e3:.2f}" for bank, watts in enumerate(bank_power)))
    except CheckError as error:
        print(f"toggle-rates: FAIL: {error}")
        return 1
    if failures:
        print(f"toggle-rates: FAIL: {failures} of {len(buses)} buses under their floor")
        return 1
    print("toggle-rates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
