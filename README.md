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

![Routed layout of the RTL of `7eed9d7` after the route ECO (`6_final.gds`, the route ECO's route of commit `4306024` on the databases of a clean clone of `fb92145`, then `make final` and `make gds`), 0 router violations, not signed off, M3 to M6 (blue, green, red, orange)](runs/layout_routed_7eed9d7.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst) and the review of
the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The layout of the RTL of the read side at
commit `7eed9d7` is routed without router violations, but it misses its
timing targets and no whole sign-off run has judged it. The RTL changed at commit
`0f53ff9`: the read arbiter picks the clients that are behind their pace
ahead of the others, and a `CREDIT_POOL` load during traffic charges the
grants in flight (runs/2026-12-28_read_side.rst). Commits `5b31793` to
`364edbc` added a rescue that kept a client's next banks free of writes
(runs/2026-12-28_read_burst_rescue.rst, runs/2026-12-29_rescue_streak.rst),
which held a 30-slot client at its pace but left clients of 46 slots and
more in a row, a client of 60 slots on three of every four slots, and 24
small clients with tight thresholds behind their pace or overflowing
(runs/2026-12-29_least_limit_probe.rst).

Commit `c8bc16f` replaces the rescue with a lead: one running client
whose reads are planned two cycles ahead and whose banks are kept from
the writes, while R1b's pointers always rotate past their own last picks
(runs/2026-12-30_read_lead.rst). Its placement started repair at -794.0
ps at SS (TNS -450.2 ns, 2,985 endpoints), because the lead's plan,
selected from contexts spread over the read control region, decided R1b's
picks in the same cycle. Commit `56acdae` registers the lead's pick a
cycle ahead, from the previous cycle's plan and the pace and credits that
arrive (runs/2026-12-31_lead_pick.rst). On `56acdae` every read-side run
passes (697 of 697 with `READ_SIDE_SWEEP=1`), among them clients of 46 to 77 slots
in a row at their least limits, 60 slots on three of every four, and 24
clients with thresholds one word apart, and so do the sign-off bench,
coverage and mutants (2 of 2). Two mutant survivors are not caught by
any test, for the reasons in the run record.

Commit `7eed9d7` lets a lead that waits only for credit take the first
pick in the cycle in which a return for it is in the credit input
register, as any other client would, so that its first pair leaves 11
cycles after the return, not 12 as on `56acdae`
(runs/2026-12-31_lead_credit_return.rst). The bench test
`review_credit_return_lead` checks 24 returns to a stalled lead of 2 and
of 6 slots, and fails on `56acdae` (23 of 24 at 12 cycles). On
`7eed9d7` it passes, and so do the function checks and the read-side
tests (figures in the table below).

The layout of `7eed9d7`, run from a clean clone of `fb92145` with
`make gds FLOW_THREADS=8`, ends placement repair at -47.5 ps at SS (TNS
-12.8 ns, 71 endpoints) with hold met, the clock tree at -62.5 ps (TNS
-3.0 ns, 112 endpoints) with hold met at SS and FF, and global route
with no overflow after 17 extra iterations. The repair after global
route ends at -41.6 ps (TNS -4.7 ns) with hold met, but with a skew of
96.3 ps at SS (runs/2027-01-01_signoff_route_stop.rst). The detailed
route ends at 3 router violations, and setup on its extraction is -83.0
ps at SS.

The route ECO's route of every net did not converge on that layout (637
violations in a `make signoff` elsewhere). Since commit `4306024` it
destroys every signal wire and routes every net globally again before
the detailed route, because the ECO's incremental global routes had
crowded M6 over the bank band, and the floorplan blocks the gaps of the
side-data stacks for routing (runs/2027-01-02_route_eco_convergence.rst).
Run on the databases of that clone, the route came to 0 router
violations after 10 steps, `make final` and `make gds` followed, and
sign-off's routing check passes on it. The
routed layout misses its timing targets. Sign-off's slack and
electrical checks read setup -87.9 ps at SS (TNS -21.3 ns, 1,195
endpoints) on the read arbiter's `candidate_next_row_q`, hold -1.8 ps at
FF on one scan input, and 630 pins over the slew limit at SS, and the
skew is 100.3 ps at SS on the flow's final extraction. The port
registers lie within 24.0 ps of their mean.
The ECO's repairs were chosen on the old wires, and the new route gives
most nets other paths. No whole `make signoff` has run with this
route. The last finished and signed-checked layout is the closed
database of the RTL of `412b292` and its IR hot-spot ECO, whose figures
are given below.

The client contexts, the read arbiter and the credit counts are placed
in a region south of the bank band (commit `b41d60a`,
runs/2026-12-28_read_control_region.rst). The layout of `364edbc`
reaches the clock tree at -28.6 ps at SS with hold met (placement repair
met). Its global route now puts the timing-critical nets on the layers
of least resistance (commit `cbb220c`), which took setup at SS from
-410.8 ps to -31.2 ps at global route and to -1.6 ps after the repair,
with hold met and a skew of 59.6 ps. Its detailed route was ended after
7 steps with 39 router violations left, and no extraction, ECO or
sign-off has run on it (runs/2026-12-29_resistance_aware_route.rst). The layout of `2ac69d6`
(run record of the layout of the rescue path) ends placement repair at -17.9 ps at
3 endpoints and the clock tree at -37.2 ps at SS with hold met in func
and shift, but its global route needs 23 extra iterations to clear the
overflow and reads -218.2 ps (TNS -46.7 ns) after the repair, on R2's
grants from the write queue's `write_mask`, the BIST compare and the
pairer. It was not routed in detail. The routed and sign-off figures
below, the layout picture and the IR maps come from the closed database
of the previous RTL (commit `412b292`), which a new layout will replace.
The rows of placement and the clock tree name their RTL.

The closed database of the previous RTL is the raised-stack
layout with the timing ECO rebuilt (build `qufu_fxrx_rtl3d`, ECO sessions
of commit `5c6ca0a`, checks at `6195e17`): setup misses by 36.34 ps at SS
in func and bist (262 endpoints) and slew by up to 99.8 ps at 3 pins at
SS and 1 at TT and FF, and every other check that ran on it passes,
structure included. Three different attempts at setup have missed
(runs/2026-12-26_route_eco_closed.rst), so the IR hot-spot ECO and the
views went on from that database, with each miss in
[signoff/pending](signoff/pending).

- Closed database (runs/2026-12-27_closed_rebuilt.rst): the timing ECO's
  slew repair builds its buffers on a wire estimate scaled to the
  extraction (2.5 times the resistance, 2.0 times the capacitance), 10%
  under the limit, keeps off the nets of paths under 20 ps of setup
  slack, and puts back on its nets a cell that GRT-0703 left
  half-removed. Its route of every net took 10 steps to 0 violations
  (74.3 minutes, 12 threads, 35.1 GB). Sign-off timing on it: setup
  -36.34 ps at SS (TNS -2.206 ns), met at TT and FF; hold met in every
  mode and corner (2.7 ps at FF); slew over Liberty's 320 ps at 3 pins at
  SS and 1 at TT and FF (140, 93 and 112 on the previous closed database,
  `qufu_fxrx_rtl3`, whose setup was -29.95 ps); parasitics, corners and
  structure pass. The worst slew pin is the D of
  `u_pairer/w2_valid_inverted[4]`, 235 um from its placement buffer, a
  net that the slew repair did not rebuild, likely because it keeps off
  the nets of near-critical paths.
- Own checks on it pass: skew 60.6 ps at SS and 48.5 ps at FF, port
  registers within 22.5 and 20.1 ps of their mean, the final floorplan
  check (22 of 22) and the scan shift of all 16 chains.
- Sign-off logic and layout checks on it (`-j 2`, 44 minutes): gatesim
  (24 of 24, memory BIST included, on the synthesized and the final
  netlist), equiv, size, crossings, placement, macros and grid pass;
  antenna has nothing to judge (the kit has no antenna rules).
- Power and drop of the closed database under the virus at SS: 197.97 mW
  (SRAMs 88.3 mW, an estimate from their Liberty and per-macro figures),
  VDD 2.29% and VSS 2.10% against 2.4%, with the same five regions over
  the 1.92% hot-spot bound as before the rebuild; sign-off routing passes
  (0 router violations); toggle rates of every bank's data and
  `out_block` over their floors (`make toggle-rates`).
- IR hot-spot ECO on the closed database (runs/2026-12-27_closed_rebuilt.rst):
  the same M5 and M7 straps with M6 stubs over the channels of banks 0,
  1 and 3 (14,180 shapes, 1,699 vias) cut 515 signal nets. An
  incremental route of those nets left 811 violations that its repair
  steps could not clear; the route of every net reached 0 in 10 steps
  (83.3 minutes, 10 threads, 36.9 GB). Sign-off of its own configuration
  (`signoff/qufu_fxrx_eco.toml`, goals renewed to the closed database's
  figures): drop VDD 1.87% and VSS 1.83% (2.29% and 2.10% before), with
  no region over the 1.92% bound; lock, frozen, structure, equiv,
  placement, gatesim (memory BIST included, on the final netlist), drc
  (on the deck's windows), power, lvs, grid, macros, ir, parasitics and
  corners pass. Setup is -32.79 ps at SS (283 endpoints, TNS -2.482 ns)
  and slew is over at 3 pins at SS, as on the closed database.
  Routing passes (0 router violations). The goals of losing no timing
  miss at 10 of 22 items by 0.06 to 3.3 ps (setup at TT and FF and in
  shift, hold at TT), although setup at SS is 3.5 ps better. Skew after the ECO is 60.9 ps at SS and 48.6 ps
  at FF (`make eco-skew`). The views of its database are built (`make
  views`, 43 minutes beside the sign-off run), and each corner's Liberty
  model agrees with the flat block within 2 ps at every port.
- Slew repair attempts (runs/2026-12-27_route_eco_slew.rst): on the old
  closed database the extraction put 158 pins over 320 ps and the
  placement estimate that the repair builds on put 2. A scaled estimate
  alone left 2 pins but setup at -51.3 ps (commit `9e6f5cd`); keeping
  near-critical nets out of it gave 7 pins and -90.9 ps, through the net
  that the deletion of a half-removed buffer left (`d48bfb0`); putting
  that buffer back (`5c6ca0a`) gave the closed database.
- Not run on the closed database: the sign-off clocks, sdc, constrained
  and exceptions checks (they passed on the same layout before the
  timing ECO, whose constraints are unchanged, in 167 minutes at 3
  jobs), and its own drc and lvs (they ran on the IR ECO's database
  instead). Not run on the IR ECO's database: the same four constraint
  checks.
- Release 1.0 is not made: the block is not signed off, and no whole
  `make signoff` has run from a clean checkout.

The RTL changed after its freeze at `982d0c6` first at commit `b9ab686`.
A review of the architecture changes, read against the requirements and
the as-built specification alone, found that idle insertion after a long
lane gap could put five words a cycle into the write queue, which drains
four, and a directed test lost 82 words that way. The pairer now inserts
at most one idle a cycle for the whole group, by a lane token. The other
four findings do not fail on the design (review table C1 to C5 in
[doc/design_review.rst](doc/design_review.rst), `make review-tests`).
The RTL changed again at `0f53ff9` for the read side. Its review found six
faults (D1 to D6), fixed in the same change, three in the RTL and three
in the documents. On the RTL of `0f53ff9` the
bench passes 16 of 16 runs, coverage 3 of 3 items, the mutants 30 of 30
and 20 of 20, the read-side tests 5 of 5 (all five fail on the RTL of
`412b292`) and the review tests 6 of 6 with the `scan_en` constraint
check.

No layout of the present RTL has had one whole `make signoff` run. The closed database and
the IR ECO's database were judged in parts, each with `signoff run
--only` and its own output folder (runs/2026-12-27_closed_rebuilt.rst);
the last whole run was on the second layout (RTL `982d0c6`, commit
`9916ac9`, runs/2026-12-25_signoff_second.rst). `make signoff` runs the
command and then every own check on the final layout, the IR ECO, its
sign-off configuration, the views and the skew check on the ECO
database, and fails where one fails. A route ECO that leaves router
violations no longer stops it: the layout goes on to its GDS and the
command, whose routing and drc checks judge it, and the target fails
with the count that it reads from the ECO's report. The command's
record of a whole run (runs/signoff.csv) still holds the figures of the
second layout's run and the bench figures of `6df6fd0`, so its `record`
check will fail until a whole run of the present RTL renews it. Each open item
stands in [signoff/pending](signoff/pending) with its figure and cause.

![Static IR drop on VDD under the virus after the IR hot-spot ECO on the closed database: 11.8 mV (1.87%) at worst, at the west edge (sign-off `ir` at `6195e17`)](runs/ir_virus_eco_VDD.png)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput in, virus run | at least 4.99 blocks a cycle | 5.000 | sign-off function checks, `0f53ff9` |
| Throughput out, virus run | at least 4.99 blocks a cycle | 4.997 (5.000 at `0f53ff9`, 4.9985 on the RTL of `412b292`) | sign-off function checks, `56acdae`, `2ac69d6` and `5b31793` |
| Read side at the client's pace | at least 4.99 blocks a cycle out, no fault, at most `L` pairs after a load of `L` | met in the read-side tests on `7eed9d7` as on `56acdae`: 697 of 697 runs, group 4.9985 to 5.0017 blocks a cycle; clients of 19, 46, 51, 52, 58, 60, 66, 70 and 77 slots in a row (some wrapping past slot 79) and of 60 slots on three of every four at their least limits, 60 slots at limit 63, the 30-slot client on every client number at every phase of a 16-client and a 24-client build (granted 0.9375 words a cycle), 24 clients of 3 or 4 slots with thresholds one word apart and 12 credits on packets from a fast far end, a 4-slot client of limit 62 among 24, the lead stopped while it holds the lead, 0 pairs after loads of 0 and 3. The RTL of `364edbc` fails 17 of these runs | `READ_SIDE_SWEEP=1 make read-side-tests` on `7eed9d7` (runs/2026-12-31_lead_credit_return.rst) and `56acdae` (runs/2026-12-31_lead_pick.rst) |
| Credit return to pair | 11 cycles (plan, section R1c) | 11 cycles for each of 24 returns to a stalled lead of 2 and of 6 slots, at 16 and 24 clients (12 cycles for 23 of 24 on `56acdae`); 11 cycles at least for a rotation client in the main bench | `review_credit_return_lead` as an extra bench of the sign-off coverage and mutant checks, and by hand at 24 clients, `7eed9d7` (runs/2026-12-31_lead_credit_return.rst) |
| Bench runs | all pass, under 40 s | 16 of 16 items; `rtl_simulation_s` 35.2 at 5 jobs beside an 8-thread clock tree run (72 s on `7eed9d7` on a more loaded machine) | sign-off function checks, `d610b87` (runs/2027-01-01_signoff_route_stop.rst) and `7eed9d7` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (2 of 2 items, 96.7% and 90.0%) with survivors 10 (plan hold of one cycle) and 108 (`in_r2` held at 0) in the lead, which move a hand-over of the lead or its first plan by one cycle and change no granted word, by the reasoning in the run record of `56acdae`; no test catches them; a fault put in by hand in the pairer's ordered-set compare (`||` for `&&` in `lane_recent`) passed every CI test on `fb92145` and now fails the bench's bist run | mutant check of `d610b87` and `7eed9d7`; the fault by hand on `d610b87` (runs/2027-01-01_signoff_route_stop.rst, runs/2026-12-31_lead_credit_return.rst) |
| Line and branch coverage | 90% | pass (3 of 3 items) | sign-off function checks, `0f53ff9` |
| Review findings | serious ones fixed | 6 of 6 directed tests and the `scan_en` constraint check pass; C1 needed the insertion token, and D1, D3 and D4 changes of the RTL | `make review-tests`, `5b31793` |
| Virus activity | floors of the specification | write data 0.159 to 0.161, read data 0.469 to 0.472, `out_block` 0.392 transitions a bit a cycle (means), all over their floors | `make toggle-rates` on the closed database's power run, `6195e17` |
| Cells | about 50,000 planned, ceiling 150,000 | 164,651 at synthesis in all, 17,356 in the read arbiter (163,763 for `56acdae`, 163,221 for `c8bc16f`, 161,256 for `364edbc`; 157,177 on the RTL of `412b292`, 140,360 with buffers and ties aside, where sign-off `size` passed) | synthesis of `7eed9d7`; size pass, `982d0c6`; second sign-off run, `9916ac9` |
| Setup at SS, 0.8 ns, after placement | WNS 0 | RTL of `7eed9d7`: -47.5 ps (TNS -12.8 ns, 71 endpoints) after repair, -186.0 ps at 434 endpoints before, 536 hold buffers; `56acdae`: -55.2 ps (TNS -12.6 ns, 421 endpoints) after repair, -225.9 ps at 692 endpoints before, 468 hold buffers; `c8bc16f`: -794.0 ps at 2,985 endpoints at the start of the repair, which was stopped; RTL of `364edbc`: met after repair (+0.1 ps), ideal clocks (-217.8 ps at 810 endpoints before), 584 hold buffers; `2ac69d6`: -17.9 ps at 3 endpoints; RTL of `412b292` on the same flow: -3.2 ps at 1 endpoint | `make place-repair` on `7eed9d7` (runs/2026-12-31_lead_credit_return.rst), `56acdae` (runs/2026-12-31_lead_pick.rst) and `c8bc16f` (runs/2026-12-30_read_lead.rst); clones of `364edbc` (runs/2026-12-29_rescue_streak.rst), `2ac69d6` (run record of the layout of the rescue path) and `412b292` |
| Utilization at first placement | 48% | 47.70% | `make check-floorplan` on the RTL of `7eed9d7` |
| SLVT share | at most 28% | 16.7% at global placement | `make check-floorplan` on the RTL of `7eed9d7` |
| Scan chains | 16, balanced within 10% | 16 of 1,670 to 1,671 flops at global placement (RTL of `7eed9d7`); all 16 shift in simulation on the final netlist of the second layout, a broken chain fails | `make check-floorplan`; second layout, `make scan-sim` at `9916ac9` |
| Setup and hold after the clock tree | 0 | RTL of `7eed9d7`: setup -62.5 ps at SS on `lead_wait_q` (TNS -3.0 ns, 112 endpoints) after 2,683 s of repair from -696.6 ps, hold met at SS and FF with 5,072 buffers, skew 93.7 ps at SS and 64.6 ps at FF; RTL of `364edbc`: setup -28.6 ps at SS (TNS -0.2 ns), hold met at SS and FF, shift included, with 5,353 and 393 hold buffers, skew 75.4 ps; `2ac69d6`: -37.2 ps (TNS -2.3 ns, 268 endpoints); third layout (RTL `982d0c6`): -6.1 ps | `make gds` in a clean clone of `fb92145` (runs/2027-01-01_signoff_route_stop.rst), on clones of `364edbc` (runs/2026-12-29_rescue_streak.rst) and `2ac69d6`; `c22dea3` |
| Global route overflow | 0 | RTL of `7eed9d7`: 0 after 17 of 30 extra iterations, and the repair's incremental route ended clean; RTL of `364edbc`: 0 after 15 extra iterations, stock and resistance-aware route alike, and the repair's incremental route ended clean; RTL of `2ac69d6`: 0 after 23 of 30 extra iterations (601, 111 and 26 overflowing edges on the way); fourth layout: 0 at 0.50, 0.40, 0.25, 0.25, 0.10 and 0.25 of M2 to M7 kept back, and the incremental route after the repair ended clean | `make gds` in a clean clone of `fb92145` (runs/2027-01-01_signoff_route_stop.rst); `make grt` on a clone of `364edbc` with the flow of `cbb220c`; on a clone of `2ac69d6` (run record of the layout of the rescue path); balanced fourth layout, `1f75037`; third layout, `5895675` |
| Setup and hold at global route, SS | 0 | RTL of `7eed9d7`: setup -69.8 ps (TNS -7.1 ns) after the clock balance, -41.6 ps (TNS -4.7 ns) after the repair, hold met at SS and FF after it, skew 70.7 ps before the repair and 96.3 ps after it, port registers up to 32.4 ps from their mean; RTL of `364edbc`, resistance-aware route: setup -31.2 ps (TNS -2.5 ns) at global route, -1.6 ps (TNS 0.0 ns) after the repair, hold met at SS and FF, skew 59.6 ps; the stock route read -410.8 ps and its repair stopped with GRT-0228 at -132.6 ps; RTL of `2ac69d6`: setup -218.2 ps (TNS -46.7 ns) after the repair (-420.4 ps before), hold -17.8 ps at SS and -68.5 ps at FF, skew 151.7 ps after the repair's second full route; fourth layout: setup -25.6 ps (TNS -1.1 ns), hold met at SS and FF, after the clock balance and the repair (-177.1 ps before the repair) | `make gds` in a clean clone of `fb92145` (runs/2027-01-01_signoff_route_stop.rst); `make grt` on a clone of `364edbc`, stock and with the flow of `cbb220c` (runs/2026-12-29_resistance_aware_route.rst); on a clone of `2ac69d6`; balanced fourth layout, `1f75037`; `8d0e8c8` |
| Detailed route | no violation | RTL of `7eed9d7`: 0 router violations after the route ECO's global route of every net and 10 steps of its detailed route (66,968 after the first step; 21.3 and 67.3 min, 8 threads), and sign-off routing passes on it (6 of 6 items); 689 with the ECO's incremental guides and 637 with the old wires kept (a `make signoff` from a clean checkout of `fb92145` elsewhere); 3 after the 15 steps of the detailed route before the ECO (65,524 after the first step; M4 spacing of one scan enable net through the gap of the stack of banks 4 and 5, now blocked); RTL of `364edbc`: 39 router violations after step 7 of the route (62,359 after the first step, 50 after steps 5 and 6; 134 min, 10 threads), ended there and not repaired further; previous RTL: 0 router violations after the timing ECO's route of every net (70,518 after the first step, 0 after 10; 74.3 min, 12 threads, 35.1 GB) and after the IR ECO's (66,912, then 0 after 10 steps; 83.3 min, 10 threads, 36.9 GB); sign-off routing passes on both databases (0 opens, shorts or rule violations) | the route ECO's route of `4306024` on the databases of a clean clone of `fb92145` (runs/2027-01-02_route_eco_convergence.rst, runs/2027-01-01_signoff_route_stop.rst); route ECO sessions `5c6ca0a` on `qufu_fxrx_rtl3d`; `make ir-eco` and sign-off at `6195e17`; `make route` on a clone of `364edbc` with the flow of `cbb220c` |
| Setup and hold, routed, extracted | 0 in every mode and corner | RTL of `7eed9d7` after the route ECO, sign-off slack: setup -87.9 ps at SS in func and bist (1,195 endpoints, TNS -21.29 ns), on `u_read_arbiter/candidate_next_row_q[7]` from `pick_q[14]`, met at TT and FF, hold -1.8 ps at FF at one scan input in every mode (-83.0 ps and -15.7 ps on the route before the ECO's repairs); sign-off slack on the closed database of the RTL of `412b292`: setup -36.34 ps at SS in func and bist (262 endpoints, TNS -2.206 ns), met at TT and FF; hold met in every mode and corner (2.7 ps at FF); the previous closed database -29.95 ps (252 endpoints), before any ECO -51.4 ps | `signoff run --only` after the route ECO's route of `4306024` and `make final`; timing checks at `6195e17` on `qufu_fxrx_rtl3d`; `1b22e6a` on `qufu_fxrx_rtl3` |
| Slew | Liberty's limits | RTL of `7eed9d7` after the route ECO, sign-off electrical: 630 pins over 320 ps at SS, 344 at TT and 304 at FF in every mode, worst 588.9 ps at an input of bank 4's payload wrapper; sign-off electrical on the closed database of the RTL of `412b292`: 3 pins over 320 ps at SS, 1 at TT and FF (worst 419.8 ps at the D of `u_pairer/w2_valid_inverted[4]`); the previous closed database 140, 93 and 112 pins | `signoff run --only` after the route ECO's route of `4306024` and `make final`; at `6195e17` on `qufu_fxrx_rtl3d`; `1b22e6a` |
| Skew | 80 ps | RTL of `7eed9d7` after the route ECO, extracted: 100.3 ps at SS, over the target, and 60.8 ps at FF (`make clock-skew SKEW_STAGE=6_final` fails); closed database of the RTL of `412b292`, extracted: 60.6 ps at SS, 48.5 ps at FF (`make clock-skew SKEW_STAGE=6_final` passes); after the IR ECO 60.9 and 48.6 ps (`make eco-skew`, on the views' extraction); RTL of `7eed9d7` after the repair at global route, on the global route's parasitics: 96.3 ps at SS, 55.9 ps at FF, over the target | route ECO's route of `4306024`; `qufu_fxrx_rtl3d`, `6195e17`; `make gds` in a clean clone of `fb92145` |
| Port registers from their mean | 30 ps | RTL of `7eed9d7` after the route ECO: 24.0 ps at SS, 14.0 ps at FF (passes); closed database of the RTL of `412b292`: 22.5 ps at SS, 20.1 ps at FF (passes); after the IR ECO 22.6 and 20.3 ps; RTL of `7eed9d7` after the repair at global route: 32.4 ps at SS, 19.7 ps at FF | route ECO's route of `4306024`; `qufu_fxrx_rtl3d`, `6195e17`; `make gds` in a clean clone of `fb92145` |
| Static IR drop, virus | at most 2.4%; no 20 um region over 1.92% after the ECO | after the IR hot-spot ECO: VDD 1.87% (11.8 mV), VSS 1.83% (11.5 mV), no region over 1.92%; closed database before it: VDD 2.29% (14.4 mV), VSS 2.10%, five regions over 1.92% | sign-off `ir` of the ECO configuration and on the closed database (`qufu_fxrx_rtl3d`), both at `6195e17` |
| Power, virus at SS | none | 197.97 mW on the closed database (SRAMs 88.3, an estimate from their Liberty and per-macro figures) | sign-off `power` on `qufu_fxrx_rtl3d`, `6195e17` |
| Gate-level bench, final netlist | all runs, memory BIST included | pass, 24 of 24 items, on the closed database and on the IR ECO's | sign-off `gatesim` at `6195e17` on `qufu_fxrx_rtl3d` and in the ECO configuration |
| DRC and LVS | none beyond a stock block | sign-off `drc` (3 of 3 items, on the deck's windows) and `lvs` (7 of 7) pass on the IR ECO's database; not run on the closed database itself | ECO configuration at `6195e17` |

The records of these runs are in [runs/](runs/README.rst). Open items
stand in [signoff/pending](signoff/pending) with their figures. The
first routed layout (netlist of commit `8a61f02`) and its sign-off run
are recorded in runs/2026-12-25_signoff_first.rst. The bench took 46 s
for its runs on a loaded machine and about 34 s alone, against a target
of 40 s.

The die at 48% utilization of the RTL of `7eed9d7` is 351.540 x
234.360 um, against 350.730 x 233.820 um for the RTL of `56acdae`, 349.11 x 232.74 um for the RTL of `0f53ff9` and
347.49 x 231.66 um for the RTL of `412b292`. The bump feed points follow
the die and are written again by `make bumps` whenever it changes.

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
lock,design,bench,coverage,mutants`, the read-side tests at 16 and 24
clients, the four-state reset check in Icarus, the
flow through global placement, the floorplan and scan check on the
placed database and its negative run on a damaged copy, and `signoff
run --early` on it. Since commit `ca1fb82` the function checks, the
read-side tests with the four-state check, and the flow with its checks
run side by side, on 6, 4 and 4 cores. In a clean clone of commit
`793cebb`, beside a 2-thread clock tree run, `.ci/run` passed in 56
minutes. The function checks and the read-side tests with the four-state
check were done within 37 minutes, and the flow's branch took the rest.
Run one after another, the checks took 32 minutes on 15 cores in a clean clone
of commit `6e9b171`, beside a 4-job sign-off run, 45 minutes at
`5c6ca0a` beside a 12-thread detailed route, 42 minutes at `6195e17`
with this page's records beside a 6-job sign-off run, and 33
minutes at `14ce13b` alone on the machine, 58 minutes at `405b2a2`,
with the read-side tests, beside an 8-thread flow run, and 75 minutes on
the tree of `f940ee9` beside a clock tree run and a mutant check. Most of it goes
to synthesis, placement, the mutants, coverage and the two testbench
builds of the read-side tests.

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
| `make read-side-tests` | the directed tests of the read side (a 30-slot client among small ones, also at every phase of the lanes, on 22 other client numbers, runs of 19 to 77 slots in a row at their least pace limits, 60 slots spread over the round, 24 clients with tight thresholds on packets from a fast far end, a lead that leaves the running state, a 4-slot client of pace limit 62 among 24 clients, a `CREDIT_POOL` load during traffic), on testbench builds of 16 and 24 clients; `READ_SIDE_SWEEP=1` runs the 30-slot client on every client at every phase of both builds (53 minutes with 6 jobs, 26 of them to build); `READ_SIDE_RTL` names another RTL folder |
| `make route-eco` | the timing ECO on the routed database: a clock balance round on the extracted wires (`ROUTE_ECO_CLOCK=0` leaves it out), setup, hold and slew repair in func and shift, each in a session with its own extraction (the slew repair builds its buffers on a wire estimate scaled to the extraction, 10% under the limit, and leaves the nets of paths under 20 ps of setup slack alone; a cell that a repair stopped by GRT-0703 left unconnected is put back on its nets), and a route of every net, globally and then in detail, with every signal wire destroyed first (`ROUTE_ECO_KEEP_WIRES=1` starts from the old wires and the ECO's incremental guides, `ROUTE_ECO_FIRST_MODE=INCR` keeps the routed nets), which fails on any violation unless `ROUTE_VIOLATIONS_STOP=0`; `make final` runs it first |
| `make check-floorplan-final`, `make check-floorplan-final-negative` | the floorplan and scan check on the final layout (outline against the die area goal, halos, signal wires on M2 to M7), and its run on a damaged copy, which must fail |
| `make views` | the hand-off views of the final database (or `VIEWS_DB`): netlist, LEF, GDS, SPEF and Liberty at each corner, mode SDCs, scan and BIST descriptions, drop maps |
| `make ir-eco`, `make signoff-eco`, `make eco-skew` | the IR hot-spot ECO on a copy of the closed database (straps over the hot regions of `ECO_REGIONS`, then a detailed route of every net and the GDS), its own sign-off configuration, and the skew check on its database with the views' SS extraction |
| `make toggle-rates` | the virus toggle rates of the banks' data and `out_block` in a sign-off run's activity, against the specification's floors |
| `make scan-sim` | shift every scan chain of the final netlist in Icarus, and a broken chain that must fail |
| `make model` | the Murphi models of the buffer ordering (outside CI) |
| `make signoff` | the flow to GDS, with the route ECO and the IR hot-spot ECO going on past router violations (`ROUTE_VIOLATIONS_STOP=0`), the whole sign-off run, then the scan shift simulation, the skew check at both corners, the final floorplan check and the toggle check; then the IR hot-spot ECO, the sign-off run of its configuration, the views of the ECO database and the skew check on it; fails where any fails, and where either ECO's route left a violation or no count |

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
