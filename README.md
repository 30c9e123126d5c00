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

![Placed layout at density 0.50: cell density, the bank band and the bump pads (VDD red, VSS blue)](runs/layout_placed_density50.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst) and the review of
the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The full RTL, its testbench, the ordering
models and the flow through the clock tree, its timing repair and global
route run at the real clock of 0.8 ns. With the placement density of
0.50 and clock gates split by the spread of their registers (commits
`23bd8cd` and `2d99a16`), placed timing meets after repair; after the clock tree setup
misses by 23.3 ps and hold by 30.8 ps, and with the global route's
parasitics by 99.6 ps and 37.4 ps (no repair at that stage yet). Global
route ends with no overflow. Detailed routing of the first tree ran out
of the machine's 48 GB in the stock router steps, so the flow now routes
in steps of its own with wider windows for the pass that reroutes every
net; that pass fits (38.4 GB) but leaves 229,671 violations for repair
passes that have not run, so no clean routed layout, GDS or sign-off run
exists yet. The cell count is
more than three times the plan, and 2.8% over the size ceiling.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput in, virus run | at least 4.99 blocks a cycle | 5.000 | bench, `8a61f02` |
| Throughput out, virus run | at least 4.99 blocks a cycle | 4.998 | bench, `8a61f02` |
| Bench runs | all pass, under 40 s | 12 of 12 (16 of 16 items); 44 to 47 s while the flow ran, about 34 s alone | bench, `028996f` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | mutants, `028996f` |
| Line and branch coverage | 90% | 99.27% and 98.34% | coverage, `028996f` |
| Cells | about 50,000 planned, ceiling 150,000 | 174,267 after synthesis, 154,210 with buffers and ties aside | placement with the four-stage arbiter, `8a61f02` |
| Setup at SS, 0.8 ns | WNS 0; placed within -40 ps | +0.001 ps after placement and repair at density 0.50, ideal clock (-3.7 ps at 0.62) | placement at density 0.50, `aa59e61` (0.62: `8a61f02`) |
| Hold after placement | 0 | met at SS and FF | placement with the four-stage arbiter, `8a61f02` |
| Utilization at first placement | 48% | 47.36% | placement with the four-stage arbiter, `8a61f02` |
| SLVT share | at most 28% | 18.4% at global placement and after repair | placement with the four-stage arbiter, `8a61f02` |
| Scan chains | 16, balanced within 10% | 16 of 1,643 to 1,644 flops; all 16 shift in simulation on the tree's netlist | placement `8a61f02`, scan simulation on its tree, `aa59e61` |
| Static IR drop, virus | at most 2.4% | not measured yet | |
| Setup after the clock tree, SS | WNS 0 | -23.3 ps, TNS -0.1 ns after repair, placement parasitics | second tree, `23bd8cd` with density 0.50 |
| Hold after the clock tree | 0 | -30.8 ps at SS, -24.7 ps at FF | second tree, `23bd8cd` with density 0.50 |
| Skew | 80 ps | 85.7 ps at SS, 52.4 ps at FF after the tree; 101.3 ps at SS with routed clock wires | second tree, `23bd8cd` with density 0.50 |
| Port registers from their mean | 30 ps | 19.1 ps at SS after the tree; 34.5 ps with routed clock wires | second tree, `23bd8cd` with density 0.50 |
| Global route overflow | 0 | 0, 7.5 minutes of routing | second tree, `23bd8cd` with density 0.50 |
| Setup and hold at global route, SS | 0 | setup -99.6 ps, hold -37.4 ps (-154.9 and -260.6 on the first tree) | second tree, `23bd8cd` with density 0.50 |
| Detailed route | no violation | first tree: the stock first pass ran out of memory at 40% (49 GB on 48); the flow's first pass in 14-cell windows fits (38.4 GB peak, 2 h 35 min) and leaves 229,671 violations, repair passes not run | first tree, `eb8237d` |

The records of these runs are in [runs/](runs/README.rst); commit
`8a61f02` brings in the four-stage read arbiter, and its placement is
recorded in runs/2026-12-24_placement_arbiter.rst. Open
items stand in [signoff/pending](signoff/pending) with their figures. The
size miss comes from the write queue, the pairer, the client contexts and
the read arbiter. One mutant survives: an inverted clock at a clock gate,
a half-cycle shift that zero-delay simulation cannot see. The bench took
44 s for its twelve runs on a loaded machine and about 34 s alone,
against a target of 40 s.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`
(`/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog and, outside CI, rumur for the Murphi models. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/qufu_fxrx.toml --only
lock,design,bench,mutants`, the four-state reset check in Icarus, the
flow through global placement, the floorplan and scan check on the
placed database and its negative run on a damaged copy, and `signoff
run --early` on it. It took 38 minutes on 15 cores in a clean clone at
commit `aa4fb4f`, most of it in synthesis, placement and the mutants.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, each stage from the saved database of the one before |
| `make place-repair`, `make cts` | resizing and timing repair after placement; the clock tree and its timing repair |
| `make grt`, `make route`, `make final`, `make gds` | global and detailed routing, the final report and the GDS (not yet run on this netlist) |
| `make clock-skew` | global skew and the port registers' spread at each corner, of `SKEW_STAGE` (default `4_cts`) |
| `make check-floorplan` | utilization, macros, pins, layers and scan chains of the placed database |
| `make check-floorplan-negative` | the same check on a copy of the placed database with added cells, SLVT swaps and a moved chain head, which must fail on exactly utilization, SLVT share and scan balance |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | shift every scan chain of the final netlist in Icarus, and a broken chain that must fail |
| `make model` | the Murphi models of the buffer ordering (outside CI) |
| `make signoff` | the flow to GDS and the whole sign-off run |

Build output goes to `build/`, which is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, `rtl/files.f` in compile order |
| `tb/` | the self-checking testbench, its reference model, and SRAM models |
| `model/` | Murphi models of the shared buffer's ordering |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, pins, power grid, scan, placement, clock tree, routing |
| `scripts/` | own checks and generators of the flow |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | the four-state check, the scan shift simulation, test inputs and fixtures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
