#!/usr/bin/env python3
"""Memory BIST description from the RTL."""

import os
import re
import sys


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit(f"bist_description: {path} is missing")
    return open(path).read()


def constant(text, name, where):
    match = re.search(rf"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        sys.exit(f"bist_description: no {name} in {where}")
    value = match.group(1).strip()
    based = re.fullmatch(r"\d*'([dhb])([0-9a-fA-F_]+)", value)
    if based:
        return int(based.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2}[based.group(1)])
    if value == "'1":
        return None
    return int(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bist_description.py RTL_DIR OUT_FILE")
    rtl, out = sys.argv[1:]
    package = read(rtl, "fxrx_pkg.sv")
    bist = read(rtl, "fxrx_bist.sv")
    config = read(rtl, "fxrx_config.sv")
    bank = read(rtl, "fxrx_bank.sv")
    top = read(rtl, "qufu_fxrx.sv")

    rows = 2 ** constant(package, "ROW_BITS", "fxrx_pkg.sv")
    banks = constant(package, "BANKS", "fxrx_pkg.sv")
    macros = constant(package, "MACROS", "fxrx_pkg.sv")
    drain = constant(bist, "DRAIN_LAST", "fxrx_bist.sv") + 1
    page = constant(config, "PAGE_GLOBAL", "fxrx_config.sv")
    control = (page << 8) | constant(config, "OFFSET_BIST_CONTROL", "fxrx_config.sv")
    status = (page << 8) | constant(config, "OFFSET_BIST_STATUS", "fxrx_config.sv")
    general = (page << 8) | constant(config, "OFFSET_STATUS", "fxrx_config.sv")
    if macros != 2 * banks:
        sys.exit(f"bist_description: {macros} macros in {banks} banks, expected two a bank")

    # Count the march's operations, one a cycle
    elements = re.findall(r"localparam\s+logic\s*\[2:0\]\s+ELEMENT_(\w+)\s*=", bist)
    if not elements:
        sys.exit("bist_description: no march elements in fxrx_bist.sv")
    operations = [len(re.findall(r"[RW][01]", name)) for name in elements]
    march = rows * sum(operations)

    # Check the status word's layout against the RTL
    layout = re.search(r"OFFSET_BIST_STATUS:\s*read_value\s*=\s*\{([^}]*)\}", config)
    if not layout or [f.strip() for f in layout.group(1).split(",")] != \
            ["2'd0", "bist_result", "13'd0", "bist_refused", "bist_done", "bist_running"]:
        sys.exit("bist_description: BIST_STATUS is not {2'd0, bist_result, 13'd0, bist_refused, bist_done, bist_running}")
    if not re.search(r"bist_start <= write_bist_control && !bist_refuse && access_write_data\[0\];", config):
        sys.exit("bist_description: the start condition in fxrx_config.sv has changed")
    if not re.search(r"assign bist_refuse = any_enabled \|\| bist_running;", config):
        sys.exit("bist_description: the refusal condition in fxrx_config.sv has changed")
    for pattern, where in ((r"fxrx_sram_payload u_payload", bank), (r"fxrx_sram_side u_side", bank),
                           (r"g_bank", top), (r"fxrx_bist u_bist", top)):
        if not re.search(pattern, where):
            sys.exit(f"bist_description: no '{pattern}' in the RTL")

    running = 1 + march + drain
    march_text = "; ".join(f"{name.lower().replace('_', ' ')}" for name in elements)
    lines = [
        "Qufu-FXRX memory BIST",
        f"Written by views/bist_description.py from the RTL ({', '.join(['fxrx_pkg.sv', 'fxrx_bist.sv', 'fxrx_config.sv'])}); do not edit.",
        "",
        f"Algorithm: March C- on all {macros} macros at once, at speed on core_clk: {march_text}.",
        f"Rows: {rows}. Operations a row: {sum(operations)}, one a cycle. Data: all zero and all one.",
        "",
        "Conditions: core_clk running at speed, core_rst_n and ring_rst_n high, scan_en and test_mode at 0,",
        "every client disabled (CLIENT_CONTROL enable 0). The buffer contents are lost.",
        "",
        "Registers (ring addresses)",
        f"  0x{control:04X} BIST_CONTROL  WO  [0] write 1 to start",
        f"  0x{status:04X} BIST_STATUS   RO  [0] running, [1] done, [2] refused, [{16 + macros - 1}:16] one fail bit a macro",
        f"  0x{general:04X} STATUS        RO  [3] BIST running",
        "",
        "Start: one ring write request to the block's stop, eight bytes on ring_clk:",
        f"  hop count, 0x02 (write), 0x{control >> 8:02X}, 0x{control & 0xFF:02X}, 0x00, 0x00, 0x00, 0x01",
        "  The response has status 0x80 when BIST starts and 0x82 when it is refused, which also sets",
        "  BIST_STATUS[2]: a client is enabled or BIST is already running.",
        "",
        "Run time in core_clk cycles from the start strobe in the core domain:",
        "  1 to register the start, 1 to leave idle,",
        f"  1 to clear the fail flags, {march} for the march ({rows} x {sum(operations)}), {drain} to drain the last reads,",
        f"  so BIST_STATUS[0] is high for {running} cycles ({running * 0.8:.0f} ns at 1.25 GHz).",
        "  The ring access itself adds its packet and crossing time on ring_clk.",
        "",
        "Result: poll BIST_STATUS with ring reads until [1] done is 1. The block passes when every",
        f"bit of [{16 + macros - 1}:16] is 0. Bit 16+m is macro m, where m = 2b is the payload macro",
        "(fakeram_256x128, g_bank[b].u_bank/u_payload/u_macro) and m = 2b+1 the side macro",
        f"(fakeram7_256x32, g_bank[b].u_bank/u_side/u_macro) of bank b, b = 0 to {banks - 1}. Done and the",
        "fail bits stay until the next start or core reset.",
    ]
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bist_description: {macros} macros, {running} cycles running, written to {out}")


if __name__ == "__main__":
    main()
