Registered pick of the lead
===========================

The lead of ``c8bc16f`` took the first pick of R1b in the cycle in which
its plan found a word. That plan selects the lead's pace, credits,
readable words and read column from 24 contexts spread over the read
control region, adds its grants in flight and compares, and its first
word then moved R1b's pointers, the picks and ``read_reserve``. At the
start of placement repair setup at SS was -794.0 ps (TNS -450.2 ns,
2,985 endpoints) on that path:

::

   lead_q[6] -> 4 placement buffers (about 100 ps each) -> lead context
   selection -> plan compare -> lead_pick -> R1b rotation -> priority_mask_q

Fix
---

Commit ``56acdae`` registers whether the lead takes the first pick in
the cycle before (``lead_go_q``). The flag is set when the lead would
have a word beyond that cycle's plan: its pace and credits with the
arrivals at the edge added, less the grants in flight and the plan, and
its readable words less the plans in flight (the window moves on with
the reads absorbed at the edge while it is full). The plan is then made
only when the flag is set. A wrong prediction costs the pick alone, as
R2 grants the lead exactly the planned words, none in that case. R1b's
path now starts at a register, and the plan's selection and compares end
at ``plan_r1c_hot_q``, ``read_reserve`` and the flag.

A first form took the readable words less the reads absorbed at the edge
too. It held the 77-slot client to 2.400 words a cycle against 2.406
(``read_pace_burst_client`` at 16 and 24 clients, first slot 11, limit
47: group 4.9875 blocks a cycle, behind by more than its pace limit), so
109 of 111 read-side runs passed. Its placement gave the timing figures
below, as the two forms differ in one compare.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``364edbc``
     - ``c8bc16f``
     - First form of the fix
     - ``56acdae``
   * - Global placement, worst slack
     - not read
     - -843.6 ps, TNS -559.3 ns
     - -155.0 ps, TNS -27.7 ns
     - -222.9 ps, TNS -43.7 ns
   * - Start of placement repair
     - -217.8 ps, 810 endpoints
     - -794.0 ps, TNS -450.2 ns, 2,985 endpoints
     - -154.9 ps, TNS -27.2 ns, 493 endpoints
     - -225.9 ps, TNS -43.8 ns, 692 endpoints
   * - End of placement repair
     - +0.1 ps
     - not run
     - not run
     - -55.2 ps, TNS -12.6 ns, 421 endpoints, 468 hold buffers

After global placement of the first form the worst endpoints are R1b's
again (``pick_q``, ``priority_mask_q``, ``behind_mask_q``,
``next_lagging_q``), from ``credit_returning`` through the request
counts, as in the RTL before the lead. The placement of ``56acdae``
(``make synth floorplan place place-repair``, 8 threads to global
placement and 4 for the repair, 1,721 s) puts the write queue's
``entry_current`` first, from a context's ``epoch_q`` through the epoch
compare, with 82 ps of placement buffer between the contexts' region and
the write queue. After the repair the failing endpoints are spread over
the write queue (48 of the first 400), R1b and R2 (``pick_q``,
``granted_hot_q``, ``grant_count``, ``grant_row``), the contexts and the
pairer. The lead's plan now ends at ``lead_go_q`` (-50.8 ps) and
``read_reserve`` (-46.2 ps), with 130 ps of buffers on the fanout of
``lead_q`` ahead of the selection:

::

   lead_q[0] -> 3 placement buffers -> lead context selection (AO22, OR4)
   -> 2 buffers -> sent and planned sum -> compares -> lead_go_q   -50.8 ps

Synthesis of ``56acdae`` gives 163,763 cells (34,824 um2), 16,834 in the
read arbiter (163,221 and 16,626 for ``c8bc16f``). The floorplan check
passes 21 of 21 items on its global placement, with the bump feed points
written again for its die of 350.730 x 233.820 um (utilization 47.83%,
SLVT 16.4%, 16 chains of 1,670 to 1,671 flops), and ``make early``
passes its five checks. A clock tree run (``make cts``, 2 threads) was
started on the repaired placement. Its timing repair after the tree began
at -143.6 ps at 1,541 endpoints (a clock gate's enable in the
configuration), stood at -64.1 ps on ``entry_current`` from iteration
360 to 787, and was at -77.4 ps (TNS -21.4 ns) after 2,590 iterations,
when it was stopped as not converging. Route,
extraction, ECOs and sign-off have not run on this RTL.

.. image:: placement_density_lead_pick.png

Placement density of ``56acdae`` after global placement.

``make read-side-tests`` on ``56acdae`` (10 jobs, build 1,852 s): 111 of
111 runs pass, group 4.9990 to 5.0012 blocks a cycle. The 77-slot client
is granted 2.4062 words a cycle against 2.4062 paced, and client 21 on 60
slots spread over the round 1.8750 against 1.8750. With
``READ_SIDE_SWEEP=1`` (6 jobs, build 1,751 s) 697 of 697 runs pass, group
4.9985 to 5.0017 blocks a cycle, and the 30-slot client is granted 0.9375
words a cycle in each of the 642 runs that report it.

Sign-off function checks of ``56acdae`` (``make function-checks
SIGNOFF_CORES=6``): lock 2 of 2, design 14 of 14, bench 16 of 16 (873
s), coverage 3 of 3 (lines 99.4% and branches 98.2% by the design's own
bench), mutants 2 of 2 (1,731 s) with two survivors, the same two
changes as survivors 10 and 109 of ``c8bc16f``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 10
     - the plan hold lasts one cycle, not two
     - not caught. The flag is still set only from the cycle in which
       the hold has one cycle left, so every plan is the same. The lead
       is armed a cycle sooner, which can only hand the lead to a lagging
       client one cycle sooner after a load or a missed plan
   * - 108
     - ``in_r2`` held at 0
     - not caught. A new lead with a rotation pick in R2 cannot have the
       flag in that cycle, because its pick was in R1c in the cycle
       before. The flag of the next cycle can then be set early, and
       that plan counts the pick's grants exactly, as they are in the
       grant count by then. The first plan comes one cycle sooner with
       the same words

The four-state check (``make xcheck``) passes and fails its negative run
as it must. The six review tests and the scan shift run pass, and the
``scan_en`` constraint check passes and fails its three damaged copies.

Open
----

* Setup after placement repair misses by 55.2 ps at 421 endpoints. The
  clock tree and the repair at global route took the RTL of ``364edbc``
  from -28.6 ps to -1.6 ps, so the clock tree, the resistance-aware
  global route and its repair come next, then detailed route, ECOs,
  extraction and sign-off with the IR drop under the virus.
* The lead's selection could start from a copy of ``lead_q`` kept beside
  the contexts, if ``lead_go_q`` and ``read_reserve`` stay on the worst
  paths after the clock tree.
* Survivors 10 and 108 of the mutant check are not caught by any test.
