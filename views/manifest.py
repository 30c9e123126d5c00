#!/usr/bin/env python3
"""List of the hand-off views, with checksums."""

import hashlib
import os
import sys
import time

MAKERS = [
    ("gds/", "copy of the flow's GDS, checked by views/gds_view.py"),
    ("lef/", "write_abstract_lef in views/layout_views.tcl"),
    ("netlist/", "write_verilog in views/layout_views.tcl"),
    ("lib/", "write_timing_model in views/corner_views.tcl, anchored by views/anchor_liberty.py"),
    ("spef/", "extract_parasitics in views/corner_views.tcl"),
    ("sdc/", "views/view_sdc.py"),
    ("test/qufu_fxrx_scan", "chains traced by views/layout_views.tcl"),
    ("test/qufu_fxrx_bist", "views/bist_description.py"),
    ("ir/", "scripts/flow/ir_map.py --frame"),
    ("check/", "views/corner_views.tcl, views/check_model.tcl"),
]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: manifest.py VIEWS_DIR DATABASE CORNER...")
    folder, database, corners = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Require every view
    expected = ["gds/qufu_fxrx.gds", "lef/qufu_fxrx.lef", "netlist/qufu_fxrx.v",
                "test/qufu_fxrx_scan.txt", "test/qufu_fxrx_bist.txt",
                "ir/qufu_fxrx_ir_virus_VDD.png", "ir/qufu_fxrx_ir_virus_VSS.png", "ir/qufu_fxrx_ir_virus_regions.tsv"]
    expected += [f"sdc/qufu_fxrx_{mode}.sdc" for mode in ("func", "shift", "bist", "model")]
    for corner in corners:
        expected += [f"lib/qufu_fxrx_{corner}.lib", f"lib/qufu_fxrx_{corner}_early.lib", f"spef/qufu_fxrx_{corner}.spef"]
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))]
    for corner in corners:
        for stem in ("raw_check", "check"):
            log = os.path.join(folder, f"check/qufu_fxrx_{corner}_{stem}.log")
            if not os.path.isfile(log) or "PASS  timing model" not in open(log).read():
                missing.append(f"a passing model check at {corner} (check/qufu_fxrx_{corner}_{stem}.log)")
    if missing:
        for name in missing:
            print(f"FAIL  views: {name} is missing")
        sys.exit(1)

    # List every file with its maker
    lines = [f"# Views of qufu_fxrx from {os.path.basename(database)} "
             f"({time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(database)))} UTC),"
             " written by views/manifest.py",
             "# file\tbytes\tsha256\tmade by"]
    for root, _, files in sorted(os.walk(folder)):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST.txt":
                continue
            maker = next((text for prefix, text in MAKERS if relative.startswith(prefix)), "-")
            lines.append(f"{relative}\t{os.path.getsize(path)}\t{checksum(path)}\t{maker}")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - 2} files listed in {os.path.join(folder, 'MANIFEST.txt')}")


if __name__ == "__main__":
    main()
