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

![Routed layout of the current RTL (`b9ab686`) with the raised macro stacks, 0 router violations, before the timing ECO (`qufu_fxrx_rtl3`, commit `e44a692`), M3 to M6 (blue, green, red, orange)](runs/layout_routed_clean.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst) and the review of
the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The block routes to convergence, but no
layout has passed the whole sign-off run, and the routed layouts still
miss setup.

- Sign-off timing on the raised-stack route without the timing ECO
  (runs/2026-12-26_route_eco_raised.rst): setup -51.4 ps at SS in func
  and bist (273 endpoints, TNS -3.405 ns), hold -2.4 ps at FF (8
  endpoints, memory BIST row address to bank 5), slew over Liberty's 320
  ps at 251 pins at SS; clocks, sdc, constrained, exceptions,
  parasitics and corners pass (167 minutes at 3 jobs).
- Timing ECO on that route (runs/2026-12-26_route_eco_raised.rst): the
  func session's setup repair stopped with GRT-0703 after its main loop
  in six runs, whatever was left out of it. Since commit `0d70be7` the
  session keeps the repair's changes and goes on: setup -32.8 ps at SS
  (TNS -1.812 ns), hold met at SS and FF, 81 slew violations repaired.
  Its route of every net reached 0 violations in 60 minutes, but left one
  net of the stopped pass unrouted, since it had no guides. The route
  step now gives such a net guides (commit `ce86e18`). Routed again at
  that commit, every net reached 0 violations after 7 steps (about 61
  minutes, 35.2 GB), but the step stopped before writing
  the database: that commit had taken out the step's log procedure. It
  is back (commit `70eec6a`, tried on the platform's gcd example); the
  full-size route was not run again, so no routed database carries the
  timing ECO yet.
- IR hot-spot ECO (runs/2026-12-26_ir_eco_raised.rst): on the
  raised-stack layout the virus map has five hot regions (VDD 2.29%,
  VSS 2.10% at worst). The ECO's straps over the channels of banks 0, 1
  and 3 bring every region under the 1.92% bound (VDD 1.87%, VSS 1.82%),
  on the database without the timing ECO and with the 505 cut nets not
  routed again. The ECO on the closed database has not run. `make
  signoff` now runs it after the closed database's checks, then its own
  sign-off configuration (whose slack goals still hold the second
  layout's figures) and the views of its database; that chain has not
  run whole.
- Detailed route (runs/2026-12-26_fourth_route.rst and
  runs/2026-12-26_converged_route.rst). The flow's router steps had given
  fixed shapes (rails, straps, their via stacks, pins) no cost, so half
  of the first pass's markers lay at the supply's via stacks and the
  repair steps crawled. With the stock cost (commit `af60fee`), the
  balanced fourth layout (RTL `b9ab686`, build `qufu_fxrx_rtl2c`) routed
  in about 53 minutes at 12 threads and 34.5 GB: 56,534 violations after
  the first pass instead of 137,396, then 1,825, 368, 52 and, after the
  last step, 3. Those 3 are one floorplan fault, once in each stack of
  two side-data macros: the stacked macros abutted, and the wire on the
  upper macro's lowest pin came 0.048 um from the lower macro's M4
  blockage, where the rule asks 0.072 um. The upper macro now stands
  0.096 um higher (commit `3731b23`), and that layout (`qufu_fxrx_rtl3`)
  was built again from its synthesis. It routes to 0 router violations
  and no antenna violation in 11 steps (55,845 after the first pass,
  2,047, 271, 41, then 0; about 62 minutes at 10 threads, 33.5 GB). Its
  global route after the repair read setup -33.1 ps and 78.9 ps of skew
  at SS. Extracted after the route, without the timing ECO (`make final
  ROUTE_ECO=0`): setup -51.4 ps at SS (TNS -3.4 ns), hold -2.4 ps at FF,
  skew 61.9 ps at SS and 48.6 ps at FF, port registers within 23.1 and
  20.3 ps of their mean. The timing ECO has not run on it. The
  sign-off checks run on it pass: routing, drc (on its deck's 168 of
  840 windows), lvs, grid, macros, structure, power (197.7 mW under the
  virus at SS) and ir (VDD 2.29%, VSS 2.10% against 2.4%), once the
  stale pending rows were removed. So do the own checks on its final
  layout: skew, the final floorplan check (22 of 22) and the scan shift
  of all 16 chains. The sign-off clock check had not finished when the
  work landed; the timing, electrical, gate-level, equivalence, size,
  crossing and RTL checks were not run on it.
- The converged route, extracted, without the timing ECO (`make final
  ROUTE_ECO=0` at `e44a692`): setup -79.2 ps at SS (TNS -3.4 ns), hold
  -4.1 ps at FF. Skew 68.1 ps at SS and 49.0 ps at FF against 80, port
  registers within 22.5 and 17.3 ps of their mean against 30: `make
  clock-skew SKEW_STAGE=6_final` passes at both corners, the first
  routed layout to do so. Sign-off `lvs` passes on it (its only failing
  item is the stale pending row), and so does `drc` on the 168 of the
  die's 840 windows that its deck drew (151,104 markers in 17 rules that
  stock blocks break too are not judged), in 53 minutes at 2 jobs.
- The timing ECO's sessions on that route took setup to -17.8 ps at SS
  (4 endpoints at `u_pairer/w2a_delete`) and met hold in func and shift,
  but its incremental route met DRT-1231 on a different untouched flop
  in each round and was stopped. The ECO now routes every net again
  (commit `e44a692`).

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

The last layout with a whole sign-off run is the second one (RTL
`982d0c6`, commit `9916ac9`, runs/2026-12-25_signoff_second.rst), routed
through the first pass only. That run passes the function, logic,
crossing, placement, grid, macro, power, IR drop, clock and constraint
checks, with hold, recovery and removal met in every mode and corner;
DRC, LVS and routing fail on its unrepaired route, setup misses by 42.3
ps at SS, and the scan enable's slew is over Liberty's limit at 769
clock gate pins. The clock balance after global routing
(runs/2026-12-26_clock_balance.rst) and the crowding fixes
(runs/2026-12-25_route_crowding.rst, runs/2026-12-25_third_layout.rst)
came after it.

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
| Detailed route | no violation | 0 router violations and no antenna violation after 11 steps (55,845 after the first pass, 2,047, 271, then 0), about 62 min at 10 threads, 33.5 GB peak, with the raised macro stacks (`qufu_fxrx_rtl3`); the fourth layout before that fix ended at 3 (56,534 after the first pass; 137,396 with fixed shapes at no cost) | `make route` at `e44a692` on the raised stacks; `af60fee` |
| Setup and hold, routed, extracted | 0 in every mode and corner | sign-off slack on the raised-stack route without the timing ECO: setup -51.4 ps at SS in func and bist (TNS -3.405 ns), hold -2.4 ps at FF in every mode (8 endpoints); the ECO's func session (not yet routed): setup -32.8 ps (TNS -1.812 ns), hold met; fourth layout's ECO session: -17.8 ps | `signoff run --only` timing checks at `60bb44a` on `qufu_fxrx_rtl3` (layout `e44a692`); route ECO at `0d70be7`; `53d1b18` |
| Slew | Liberty's limits | sign-off electrical on the raised-stack route without the timing ECO: 251 pins over 320 ps at SS (worst 398.1 ps), 52 at TT and 62 at FF (write queue clock gate SE pins on scan_en, up to 359.9 ps); the ECO's func session repaired 81 slew violations (not yet routed); second layout's sign-off run: 0.78 ns on 769 pins | `signoff run --only` at `60bb44a` on `qufu_fxrx_rtl3`; `0d70be7`; `9916ac9` |
| Skew | 80 ps | routed and extracted: 68.1 ps at SS, 49.0 ps at FF (`make clock-skew SKEW_STAGE=6_final` passes); raised stacks at global route after the repair: 78.9 ps at SS | converged route without the ECO (`qufu_fxrx_rtl2c`), `e44a692`; `qufu_fxrx_rtl3`, `2fe3c40` |
| Port registers from their mean | 30 ps | routed and extracted: 22.5 ps at SS, 17.3 ps at FF (passes); raised stacks at global route: 33.8 ps above the mean at SS | converged route without the ECO, `e44a692`; `qufu_fxrx_rtl3`, `2fe3c40` |
| Static IR drop, virus | at most 2.4% | VDD 2.29% (14.4 mV at `clock_sram_buffer_1`), VSS 2.10% (13.2 mV), with five regions over the 1.92% hot-spot bound; with the IR ECO's straps (trial on the database without the timing ECO, cut nets not rerouted): VDD 1.87%, VSS 1.82%, no hot region | sign-off `ir` on the raised-stack route without the timing ECO, `e44a692`; ECO trial, sign-off `power,ir` of the ECO configuration at `6df6fd0` |
| Power, virus at SS | none | 197.7 mW (SRAMs 88.3, an estimate from their Liberty and per-macro figures) | sign-off `power` on the raised-stack route without the timing ECO, `e44a692` |
| Gate-level bench, final netlist | all runs, memory BIST included | pass, 24 of 24 items | second sign-off run, `9916ac9` |
| DRC and LVS | none beyond a stock block | sign-off `drc` (3 of 3 items, on the deck's 168 of 840 windows) and `lvs` (7 of 7) pass on the raised-stack route; they passed on the fourth layout's converged route too, but for the stale pending rows, now removed; sign-off `routing` passes on the raised-stack route; second layout: DRC 21 rules, LVS 2,830 shorts | `signoff run --only` on `qufu_fxrx_rtl3` and `qufu_fxrx_rtl2c`, `e44a692`; `9916ac9` |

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
run --early` on it. It took 33 minutes on 15 cores in a clean clone
of commit `14ce13b`, alone on the machine (36 minutes at `ed5f56e`
beside a 12-thread detailed route and a 3-job sign-off run), most of it
in synthesis, placement, the mutants and coverage.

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
| `make route-resume` | more repair steps on the saved detailed route (`ROUTE_FIRST_STEP`, `ROUTE_STEPS`); nets whose pins lose their access points on reloading (DRT-1231) are routed again |
| `make layout-image`, `make ir-map` | a picture of the routed layout from the GDS; maps and a table of the worst regions of the static drop, from a sign-off run's `ir` folder |
| `make clock-skew` | global skew and the port registers' spread at each corner, of `SKEW_STAGE` (default `4_cts`) |
| `make check-floorplan` | utilization, macros, pins, layers and scan chains of the placed database |
| `make check-floorplan-negative` | the same check on a copy of the placed database with added cells, SLVT swaps and a moved chain head, which must fail on exactly utilization, SLVT share and scan balance |
| `make early` | `signoff run --early` on the placed database |
| `make review-tests` | the directed tests of the review findings on the RTL (`make review-tests-netlist` runs the reset test on the synthesized netlist) |
| `make route-eco` | the timing ECO on the routed database: a clock balance round on the extracted wires (`ROUTE_ECO_CLOCK=0` leaves it out), setup, hold and slew repair in func and shift, each in a session with its own extraction, and a detailed route that routes every net again from the updated global route (`ROUTE_ECO_FIRST_MODE=INCR` keeps the routed nets) and fails on any violation; `make final` runs it first |
| `make check-floorplan-final`, `make check-floorplan-final-negative` | the floorplan and scan check on the final layout (outline against the die area goal, halos, signal wires on M2 to M7), and its run on a damaged copy, which must fail |
| `make views` | the hand-off views of the final database (or `VIEWS_DB`): netlist, LEF, GDS, SPEF and Liberty at each corner, mode SDCs, scan and BIST descriptions, drop maps |
| `make ir-eco`, `make signoff-eco` | the IR hot-spot ECO on a copy of the closed database (straps over the hot regions of `ECO_REGIONS`, then a detailed route of every net and the GDS), and its own sign-off configuration |
| `make toggle-rates` | the virus toggle rates of the banks' data and `out_block` in a sign-off run's activity, against the specification's floors |
| `make scan-sim` | shift every scan chain of the final netlist in Icarus, and a broken chain that must fail |
| `make model` | the Murphi models of the buffer ordering (outside CI) |
| `make signoff` | the flow to GDS, the whole sign-off run, then the scan shift simulation, the skew check at both corners, the final floorplan check and the toggle check; then the IR hot-spot ECO, the sign-off run of its configuration and the views of the ECO database; fails where any fails |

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
