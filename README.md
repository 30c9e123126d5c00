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
models and the flow to GDS run at the real clock of 0.8 ns. The first
routed layout is the second clock tree (placement density 0.50, clock
gates split by spread) after only the first pass of detailed routing,
which leaves 196,094 router violations. The flow's own repair steps have
not run on it yet, and the route can now resume from its saved database
(`make route-resume`). A sign-off run of every check on that layout, in
all three modes, gave the figures below: the function, logic, placement,
grid, macro, power and constraint checks pass, and DRC, LVS, slack,
slew, IR drop and one crossing fail, each with its cause in
[signoff/pending](signoff/pending). Its routing and clock checks had not
finished when this version landed, and only the RTL checks' figures are
in `runs/signoff.csv`. The layout carries the
netlist of commit `8a61f02`, 2.8% over the size ceiling. The RTL after
the size pass of commit `982d0c6` synthesizes to 140,360 cells, under
the ceiling, and has not been placed yet. The RTL is not frozen.

![First routed layout, M3 to M6 (blue, green, red, orange): the bank band in the middle and M6 over most of the die](runs/layout_routed_first_pass.png)

![Static IR drop on VDD under the virus, first routed layout: blue at the bumps, red at 16.1 mV in the bank channels and above the band](runs/ir_virus_first_pass_VDD.png)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput in, virus run | at least 4.99 blocks a cycle | 5.000 | bench, `8a61f02` |
| Throughput out, virus run | at least 4.99 blocks a cycle | 4.998 | bench, `8a61f02` |
| Bench runs | all pass, under 40 s | 16 of 16 items; 41 to 42 s on a loaded machine, about 34 s alone | first sign-off run, `8dd385c` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass on the routed netlist's RTL with one survivor (an inverted clock at a clock gate, which zero-delay simulation cannot see); pass with no survivor after the size pass and two new bench probes | first sign-off run, `8dd385c`; mutants at `80b0cd1` |
| Line and branch coverage | 90% | pass (3 of 3 items) before and after the size pass | first sign-off run, `8dd385c`; coverage at `80b0cd1` |
| Cells | about 50,000 planned, ceiling 150,000 | 154,210 with buffers and ties aside on the routed netlist; 140,360 after the size pass (157,160 in all, sign-off `size` passes) | first sign-off run, `8dd385c` (netlist of `8a61f02`); size pass, `982d0c6` |
| Setup at SS, 0.8 ns | WNS 0; placed within -40 ps | +0.001 ps after placement and repair at density 0.50, ideal clock (-3.7 ps at 0.62) | placement at density 0.50, `aa59e61` (0.62: `8a61f02`) |
| Hold after placement | 0 | met at SS and FF | placement with the four-stage arbiter, `8a61f02` |
| Utilization at first placement | 48% | 47.36% | placement with the four-stage arbiter, `8a61f02` |
| SLVT share | at most 28% | 18.4% at global placement and after repair | placement with the four-stage arbiter, `8a61f02` |
| Scan chains | 16, balanced within 10% | 16 of 1,654 to 1,655 flops; all 16 shift in simulation on the final netlist, a broken chain fails | first routed layout, `make scan-sim` at `8dd385c` |
| Static IR drop, virus | at most 2.4% | VDD 2.56% (16.1 mV), VSS 2.32%, in the bank channels and above the band | first sign-off run, `8dd385c` |
| Setup after the clock tree, SS | WNS 0 | -23.3 ps, TNS -0.1 ns after repair, placement parasitics | second tree, `23bd8cd` with density 0.50 |
| Hold after the clock tree | 0 | -30.8 ps at SS, -24.7 ps at FF | second tree, `23bd8cd` with density 0.50 |
| Skew | 80 ps | 85.7 ps at SS, 52.4 ps at FF after the tree; 101.3 ps at SS with routed clock wires | second tree, `23bd8cd` with density 0.50 |
| Port registers from their mean | 30 ps | 19.1 ps at SS after the tree; 34.5 ps with routed clock wires | second tree, `23bd8cd` with density 0.50 |
| Global route overflow | 0 | 0, 7.5 minutes of routing | second tree, `23bd8cd` with density 0.50 |
| Setup and hold at global route, SS | 0 | setup -99.6 ps, hold -37.4 ps (-154.9 and -260.6 on the first tree) | second tree, `23bd8cd` with density 0.50 |
| Detailed route | no violation | first pass only: 196,094 violations, 1 h 22 min at 13 threads, 36.4 GB peak; repair steps not run | second tree, `724f1d3` |
| Setup and hold, routed, extracted | 0 in every mode and corner | setup -136.0 ps at SS (func, bist), hold -50.4 ps in func, -198.5 ps in shift at SS | first sign-off run, `8dd385c` |
| Skew and port registers, routed | 80 ps; 30 ps | 97.8 ps at SS, 69.5 ps at FF; port registers within 23.7 ps of their mean at SS | `make clock-skew SKEW_STAGE=6_final`, `8dd385c` |
| Gate-level bench, final netlist | all runs, memory BIST included | pass (gatesim 24 of 25 items; the one failure is a stale pending row) | first sign-off run, `8dd385c` |
| DRC and LVS | none beyond a stock block | DRC 20 rules fail, LVS 2,925 shorts, from the unrepaired route | first sign-off run, `8dd385c` |

The records of these runs are in [runs/](runs/README.rst). Open items
stand in [signoff/pending](signoff/pending) with their figures. The size
pass (runs/2026-12-25_size_pass.rst) removed per-client arithmetic ahead
of the read arbiter's selection, adders on region values, hold
multiplexers in the pairer and output inverters; its RTL passes the
bench and the mutants but has not been placed, so the routed figures
above are those of the netlist before it. The bench took 41 to 42 s for
its runs on a loaded machine and about 34 s alone, against a target of
40 s.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`
(`/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Debian's libjemalloc2 for detailed routing, KLayout for the layout picture and, outside CI, rumur for the Murphi models. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/qufu_fxrx.toml --only
lock,design,bench,mutants`, the four-state reset check in Icarus, the
flow through global placement, the floorplan and scan check on the
placed database and its negative run on a damaged copy, and `signoff
run --early` on it. It took 33 minutes on 15 cores in a clean clone
after the size pass, beside a sign-off run, most of it in synthesis,
placement and the mutants.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, each stage from the saved database of the one before |
| `make place-repair`, `make cts` | resizing and timing repair after placement; the clock tree and its timing repair |
| `make grt`, `make route`, `make final`, `make gds` | global and detailed routing, the final report and the GDS |
| `make route-resume` | more repair steps on the saved detailed route (`ROUTE_FIRST_STEP`, `ROUTE_STEPS`) |
| `make layout-image`, `make ir-map` | a picture of the routed layout from the GDS; maps and a table of the worst regions of the static drop, from a sign-off run's `ir` folder |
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
