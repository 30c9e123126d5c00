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

![Routed layout of the RTL of `982d0c6` after the first pass of detailed routing (second layout, the last routed one; no closing run yet), M3 to M6 (blue, green, red, orange)](runs/layout_routed_second.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst) and the review of
the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The current RTL's layout has been taken
through the first pass of detailed routing only, so no route has run its
repair steps and nothing after detailed routing has run on it.

The RTL changed once after its freeze at `982d0c6`, at commit `b9ab686`.
A review of the architecture changes, read against the requirements and
the as-built specification alone, found that idle insertion after a long
lane gap could put five words a cycle into the write queue, which drains
four, and a directed test lost 82 words that way. The pairer now inserts
at most one idle a cycle for the whole group, by a lane token. The other
four findings do not fail on the design (review table C1 to C5 in
[doc/design_review.rst](doc/design_review.rst), `make review-tests`). On
the new RTL the bench passes 16 of 16 runs, coverage 3 of 3 items and the
mutants 30 of 30 and 20 of 20.

The last layout with a sign-off run is the second one (RTL `982d0c6`, commit
`9916ac9`, runs/2026-12-25_second_layout.rst): placed, clock-tree
built, globally routed with timing repair, and taken through the first
pass of detailed routing only, which leaves 188,704 router violations.
Its sign-off run in all three modes (runs/2026-12-25_signoff_second.rst)
passes the function, logic, crossing, placement, grid, macro, power, IR
drop, clock and constraint checks, with hold, recovery and removal met in
every mode and corner. DRC, LVS and routing fail on the unrepaired
route, setup misses by 42.3 ps at SS, and the scan enable's slew is over
Liberty's limit at 769 clock gate pins.

The route's crowding was read from that pass
(runs/2026-12-25_route_crowding.rst). The flow now pads every cell with
M2 shapes by one site a side, hangs the ungated registers and the SRAMs
one buffer lower to balance them against the clock gates, repairs hold
to 5 ps over the constraints instead of 15, keeps more of M2 to M5 and M7
back in global routing, and routes every net again when the incremental
route after the repair is congested. A third layout tried these on the
second's RTL (runs/2026-12-25_third_layout.rst): 6,023 hold buffers
instead of 16,005, 7,884 fewer cells, skew after the tree 56.4 ps at SS
instead of 80.2, and a global route without overflow. At global route the
skew is 108.6 ps at SS before the repair and 87.3 ps after it and a full
reroute, over the target of 80 ps, because the clock wires into the bank
band and to the east come out longer than the tree builder's estimate,
and setup reads -63.0 ps at SS. No detailed route was started on it.
The current RTL has reached global route on the same flow
(runs/2026-12-25_fourth_layout.rst): 88.7 ps of skew at SS after the
tree, and after the repair at global route setup -49.4 ps, hold met and
119.3 ps of skew at SS. Its first detailed-route pass
(runs/2026-12-26_fourth_route.rst) left 176,716 router violations in
1 h 12 min at 12 threads (34.4 GB), 6% fewer than the second layout's.
The first repair step had reached 20% after 39 minutes when it was
stopped, so no route has run its repair steps yet, and a route of this
block needs a session of its own.

The flow now balances the clock tree on the global route's wires
(runs/2026-12-26_clock_balance.rst, commit `11b255d`): late
ungated-register buffers come out, early leaves get a buffer, and
loaded buffers with late leaves get a copy. On the fourth layout's
global route this took the skew at SS from 119.3 to 65.9 ps (FF 85.6 to
50.5) and the port registers from 49.8 to 26.7 ps above their mean. The
timing repair after global routing now runs in a session of its own.
After the repair, which routes every net again and takes the tree's
non-default rules off the clock nets first, setup reads -25.6 ps at SS,
hold is met at SS and FF, and the skew is 67.3 ps at SS and 47.1 ps at FF
with the port registers within 21.6 ps of their mean (commit `1f75037`).
Its first detailed-route pass took 28.7 minutes at 12 threads and left
137,396 violations, a third of them in the west 60 um of the die
(runs/2026-12-26_fourth_route.rst). A resume from that saved pass stopped
on DRT-1231 (three flop pins without an access point) before its first
repair step.

The stages after closure have scripts that ran on the second layout: the
timing ECO after detailed routing (`make route-eco`, run by `make
final`), the IR hot-spot ECO (`make ir-eco`, straps only so far), the
virus toggle check (`make toggle-rates`) and the hand-off views (`make
views`). `make signoff` runs the command and then every own check on the
final layout, and fails where one fails. Each open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

![Static IR drop on VSS under the virus, second layout: 14.7 mV (2.33%) at worst, beside the bank band](runs/ir_virus_second_VSS.png)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput in, virus run | at least 4.99 blocks a cycle | 5.000 | sign-off function checks, `b9ab686` |
| Throughput out, virus run | at least 4.99 blocks a cycle | 4.9985 | sign-off function checks, `b9ab686` |
| Bench runs | all pass, under 40 s | 16 of 16 items; 31.4 s of simulation in all on the new RTL, 46 s on a loaded machine at `9916ac9` | `make bench`, `b9ab686` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | sign-off function checks, `b9ab686` |
| Line and branch coverage | 90% | pass (3 of 3 items) | sign-off function checks, `b9ab686` |
| Review findings | serious ones fixed | 5 of 5 directed tests pass; C1 needed the insertion token | `make review-tests`, `b9ab686` |
| Virus activity | floors of the specification | write data 0.171 to 0.172, read data 0.473 to 0.486, `out_block` 0.407 transitions a bit a cycle, all over their floors | `make toggle-rates` on the second sign-off run's activity, `9f99f47` |
| Cells | about 50,000 planned, ceiling 150,000 | 140,360 with buffers and ties aside (157,160 in all); sign-off `size` passes | size pass, `982d0c6`; second sign-off run, `9916ac9` |
| Setup at SS, 0.8 ns, after placement | WNS 0 | +0.08 ps after repair, ideal clocks (-128.0 before) | second layout, `9916ac9` |
| Utilization at first placement | 48% | 47.37% | clean-clone CI run, `1c1aaa4` |
| SLVT share | at most 28% | 17.8% at global placement | clean-clone CI run, `1c1aaa4` |
| Scan chains | 16, balanced within 10% | 16 of 1,654 to 1,655 flops; all 16 shift in simulation on the final netlist, a broken chain fails | second layout, `make scan-sim` at `9916ac9` |
| Setup and hold after the clock tree | 0 | setup -6.1 ps at SS, hold met at SS and FF, shift included, with 6,023 hold buffers (second layout: -4.5 ps, 16,005) | third layout (RTL `982d0c6`), `c22dea3` |
| Global route overflow | 0 | 0 at 0.50, 0.40, 0.25, 0.25, 0.10 and 0.25 of M2 to M7 kept back, and the incremental route after the repair ended clean | balanced fourth layout, `1f75037`; third layout, `5895675` |
| Setup and hold at global route, SS | 0 | setup -25.6 ps (TNS -1.1 ns), hold met at SS and FF, after the clock balance and the repair (-177.1 ps before the repair); without the balance -49.4 ps (fourth layout) | balanced fourth layout, `1f75037`; `8d0e8c8` |
| Detailed route | no violation | first pass only: 137,396 violations in 28.7 min at 12 threads, 33.9 GB peak, on the balanced global route (176,716 in 1 h 12 min before the balance; second layout 188,704); no repair step has finished | balanced fourth layout, `de1ba01`; fourth layout, `9c71667` |
| Setup and hold, routed, extracted | 0 in every mode and corner | setup -42.3 ps at SS in func and bist (234 endpoints); hold, recovery and removal met everywhere | second sign-off run, `9916ac9` |
| Slew | Liberty's limits | 0.78 ns at SS on 769 pins, scan_en at the calendar's clock gates | second sign-off run, `9916ac9` |
| Skew | 80 ps | at global route after the balance and repair: 67.3 ps at SS, 47.1 ps at FF (119.3 and 85.6 before the balance); routed: 95.2 ps at SS, 67.1 ps at FF (second layout, `make clock-skew SKEW_STAGE=6_final`) | balanced fourth layout, `1f75037`; `9916ac9` |
| Port registers from their mean | 30 ps | at global route after the balance: 21.6 ps at SS, 16.4 ps at FF; routed: 25.7 ps at SS, 21.4 ps at FF (sign-off `clocks` passes: 27.6 ps at SS against 40) | balanced fourth layout, `1f75037`; `make clock-skew SKEW_STAGE=6_final` and second sign-off run, `9916ac9` |
| Static IR drop, virus | at most 2.4% | VDD 2.04% (12.9 mV), VSS 2.33% (14.7 mV); with the hot-spot straps 1.85% and 1.88% (trial, not rerouted) | second sign-off run, `9916ac9`; ECO trial, `9f99f47` |
| Power, virus at SS | none | 193.1 mW (SRAMs 88.5) | second sign-off run, `9916ac9` |
| Gate-level bench, final netlist | all runs, memory BIST included | pass, 24 of 24 items | second sign-off run, `9916ac9` |
| DRC and LVS | none beyond a stock block | DRC 21 rules, LVS 2,830 shorts, from the unrepaired route | second sign-off run, `9916ac9` |

The records of these runs are in [runs/](runs/README.rst). Open items
stand in [signoff/pending](signoff/pending) with their figures. The
first routed layout (netlist of commit `8a61f02`) and its sign-off run
are recorded in runs/2026-12-25_signoff_first.rst. The bench took 46 s
for its runs on a loaded machine and about 34 s alone, against a target
of 40 s.

The die and core outline at 48% utilization of the frozen RTL are
347.49 x 231.66 um (80,499.5 um2) and 343.17 x 227.34 um (78,016 um2).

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
lock,design,bench,coverage,mutants`, the four-state reset check in Icarus, the
flow through global placement, the floorplan and scan check on the
placed database and its negative run on a damaged copy, and `signoff
run --early` on it. It took 30 minutes on 15 cores in a clean clone
of commit `ab2d420`, beside a detailed route of 12 threads for its first
5 minutes, most of it in synthesis, placement, the mutants and
coverage.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, each stage from the saved database of the one before |
| `make place-repair`, `make cts` | resizing and timing repair after placement; the clock tree, its timing repair, and hold repair in shift mode |
| `make regrid`, `make bumps` | rebuild the power grid of a placed or clock-tree stage (`REGRID_STAGE`, default `4_cts`) with the current `flow/pdn.tcl`; write the bump feed points from a stage (`BUMPS_STAGE`, default `2_floorplan`) |
| `make grt`, `make route`, `make final`, `make gds` | global routing with the clock balance and then the timing repair in a session of its own, detailed routing, the final report and the GDS |
| `make grt-repair` | the timing repair after global routing again, from the saved route before it (`5_1_grt_unrepaired.odb`) |
| `make route-resume` | more repair steps on the saved detailed route (`ROUTE_FIRST_STEP`, `ROUTE_STEPS`) |
| `make layout-image`, `make ir-map` | a picture of the routed layout from the GDS; maps and a table of the worst regions of the static drop, from a sign-off run's `ir` folder |
| `make clock-skew` | global skew and the port registers' spread at each corner, of `SKEW_STAGE` (default `4_cts`) |
| `make check-floorplan` | utilization, macros, pins, layers and scan chains of the placed database |
| `make check-floorplan-negative` | the same check on a copy of the placed database with added cells, SLVT swaps and a moved chain head, which must fail on exactly utilization, SLVT share and scan balance |
| `make early` | `signoff run --early` on the placed database |
| `make review-tests` | the directed tests of the review findings on the RTL (`make review-tests-netlist` runs the reset test on the synthesized netlist) |
| `make route-eco` | the timing ECO on the routed database: a clock balance round on the extracted wires (`ROUTE_ECO_CLOCK=0` leaves it out), setup, hold and slew repair in func and shift, each in a session with its own extraction, and an incremental detailed route that fails on any violation; `make final` runs it first |
| `make check-floorplan-final`, `make check-floorplan-final-negative` | the floorplan and scan check on the final layout (outline against the die area goal, halos, signal wires on M2 to M7), and its run on a damaged copy, which must fail |
| `make views` | the hand-off views of the final database (or `VIEWS_DB`): netlist, LEF, GDS, SPEF and Liberty at each corner, mode SDCs, scan and BIST descriptions, drop maps |
| `make ir-eco`, `make signoff-eco` | the IR hot-spot ECO on a copy of the closed database, and its own sign-off configuration |
| `make toggle-rates` | the virus toggle rates of the banks' data and `out_block` in a sign-off run's activity, against the specification's floors |
| `make scan-sim` | shift every scan chain of the final netlist in Icarus, and a broken chain that must fail |
| `make model` | the Murphi models of the buffer ordering (outside CI) |
| `make signoff` | the flow to GDS, the whole sign-off run, then the scan shift simulation, the skew check at both corners, the final floorplan check, the toggle check and the views; fails where any fails |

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
