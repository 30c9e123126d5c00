# Qufu-FXRX

Qufu-FXRX is the FlexE receive client buffer of a router line-card ASIC:
one instance takes the 66b blocks of a 400G FlexE group (four 100G PHYs,
80 slots of 5G) on eight lanes, maps each slot to one of 16 clients,
adapts each client's rate by idle insertion and deletion, pairs its
blocks into words held in seven banks of SRAM (fourteen macros), and
sends them to the packet side in pairs, paced by calendar and credits. A
register ring on its own 100 MHz clock holds the configuration and
starts memory BIST. The block is hardened flat in ASAP7 at 1.25 GHz with
OpenROAD-flow-scripts.

![Placed layout](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst) and the review of
the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. This is the trial netlist: the full RTL,
its testbench and the flow through global placement. Routing, the
clock tree and the full sign-off run have not been done yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput in, virus | at least 4.99 blocks a cycle | see runs/ | `bench`, see runs/README.rst |
| Throughput out, virus | at least 4.99 blocks a cycle | see runs/ | `bench` |
| Cells | about 50,000 planned, 100,000 ceiling | see runs/ | `synth` |
| Setup at SS, 0.8 ns | WNS 0 | see runs/ | placement estimate |
| Utilization at first placement | 48% | see runs/ | `check-floorplan` |
| SLVT share | at most 28% | not measured yet | |
| Static IR drop, virus | at most 2.4% | not measured yet | |
| Skew | 80 ps | not measured yet (no clock tree) | |

Open items stand in [signoff/pending](signoff/pending) with their
figures.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`
(`/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog and, outside CI, rumur for the Murphi models. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/qufu_fxrx.toml --only lock,design,bench`,
the four-state reset check in Icarus, the flow through global placement,
the floorplan and scan check on the placed database, and `signoff run
--early` on it.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow, each stage from the saved database of the one before |
| `make check-floorplan` | utilization, macros, pins, layers and scan chains of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models of the buffer ordering (outside CI) |
| `make signoff` | the whole sign-off run |

Build output goes to `build/`, which is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, `rtl/files.f` in compile order |
| `tb/` | the self-checking testbench, its reference model, and SRAM models |
| `model/` | Murphi models of the shared buffer's ordering |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, pins, power grid, scan, placement |
| `scripts/` | own checks and generators of the flow |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | the four-state check, test inputs and fixtures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
