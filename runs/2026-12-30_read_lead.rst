Lead of the read arbiter
========================

The read side of ``364edbc`` fell behind at the least pace limit of the
interface guide in three kinds of legal input, all in the read arbiter
(runs/2026-12-29_least_limit_probe.rst and the runs below). The rescue,
which kept a client's next four banks free of writes for one to three
SRAM cycles, is replaced by a lead: one running client whose reads are
planned two cycles ahead and whose banks are kept free in every SRAM
cycle in which it is planned (plan, section R1 and R2, arbiter, Lead).

Causes
------

* R2 grants a candidate only the run of its next words up to the first
  bank that the writes take. A client of many slots writes and reads its
  own words in the same order of banks at the same rate, so its runs were
  cut in most cycles. A client of 46 slots and more is in R1c in every
  cycle, and the start rescue needed a client that was not, so such a
  client was reached only by the stuck rescue, whose pick in the rescue
  cycle was given a count of 0. Clients of 46 to 77 slots in a row and a
  client of 60 slots on three of every four slots lost pace at their
  least limit.
* A rescue moved both of R1b's pointers to the rescued client, and a
  streak held them there. At 24 clients of 3 or 4 slots rescues came
  every fourth cycle, so the rotation kept starting again at the rescued
  clients and the clients after them in the order waited. A 4-slot
  client with thresholds one word apart overflowed.
* The readable count of a context stopped at 8 words, which caps three
  cycles of grants of one client at 8 words.

Fix
---

* The lead's plan for an SRAM cycle is fixed when R1b picks: up to four
  words that its pace, readable words and credits allow beyond its
  grants in flight. Their banks go to the write queue as
  ``read_reserve``. The lead takes the first pick, R2 grants it exactly
  the planned words, and an assertion checks that a grant misses its
  plan only after a fault or a ``CREDIT_POOL`` load.
* The lead is not a request of R1b, so both pointers rotate past their
  own last picks in every cycle.
* The lead passes to a client that lags by six words when the lead
  could be planned nothing or has held it for 16 cycles, and is chosen
  from the previous cycle's picks and flags, off R1b's path.
* The contexts count up to twelve readable words.

The lead was first built with its choice made in the same cycle from
R1b's picks. Placement put its age counter and register at the end of
R1b's path (below), so the final form chooses from the previous cycle's
picks and flags, and takes the banks of each client turned by its
constant offset ahead of the selection.

Results
-------

Read-side runs of ``bench +test=read_pace_burst_client`` (seed 1 unless
named), on the RTL of ``364edbc`` and of this change. Blocks are the big
client's blocks in the 12,000-cycle window against its pace:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``364edbc``
     - Lead
   * - 24 clients, client 23 on slots 18 to 63, limit 34, phase 13
     - fail, 33,746 of 34,500, group 4.9372, local fault
     - pass, 34,500, group 5.0005
   * - 16 clients, slots 58 to 28, limit 36
     - fail, 37,746 of 38,250, group 4.9572
     - pass, group 5.0000
   * - 24 clients, slots 58 to 28, limit 36, phase 11
     - fail, 36,914 of 38,250, group 4.8892
     - pass, group 5.0000
   * - 16 and 24 clients, slots 34 to 19, limit 43
     - fail, 47,812 of 49,500, group 4.8600
     - pass, group 5.0000
   * - 16 and 24 clients, slots 14 to 3, limit 44, phase 3
     - fail, 50,686 of 52,500, group 4.8490
     - pass, group 5.0000
   * - 16 and 24 clients, slots 11 to 7, limit 47
     - pass, group 4.9998
     - pass, group 4.9998
   * - 24 clients, slots 0 to 59, limit 40
     - fail, 43,512 of 45,000, group 4.8760
     - pass, group 5.0000
   * - 16 clients, slots 0 to 59, limit 63, phase 14
     - fail, 43,470 of 45,000, group 4.8727
     - pass, group 5.0000
   * - 24 clients, client 21 on 60 slots, three of every four, limit 40
     - fail, 44,242 of 45,000, group 4.9370
     - pass, group 5.0003
   * - ``read_pace_tight``, seeds 10 and 11
     - fail, clients 0 and 15 overflow
     - pass
   * - The five former listed misses (client 9 on 19 slots, 46 to 60
       slots)
     - fail
     - pass

The 77-slot runs pass on both RTLs at every phase and at seeds 1 to 9
that were tried, so they keep the long run in the tests but do not tell
the two apart. ``read_pace_tight`` fails the old RTL at 4 of 14 seeds.

``READ_SIDE_SWEEP=1 make read-side-tests`` on the final RTL (commit
``c8bc16f``, tests of ``65b56b2``, 6 jobs, build 1,551 s): 696 of 696
runs pass. The 30-slot client is granted 0.9375 words a cycle in every
run, and the group sends 4.9985 to 5.0017 blocks a cycle.

Sign-off function checks of ``c8bc16f`` (``make function-checks
SIGNOFF_CORES=4``): design 14 of 14, bench 16 of 16 (56 s of
simulation), coverage 3 of 3, mutants 2 of 2 with three survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 95
     - ``lead_q[10]`` inverted in ``lead_running``
     - caught by the new ``read_lead_fault`` (an extra sign-off bench,
       5.9 s): the lead that leaves the running state stays the lead and
       sends 0 of 750 local-fault pairs
   * - 10
     - the plan hold lasts one cycle, not two
     - not caught. After a load the lead has nothing in R1c or R2 in the
       cycle it plans early, so the plan is exact, and grants start one
       cycle sooner with the same words. The interface guide sets no
       such latency
   * - 109
     - ``in_r2`` held at 0
     - not caught. A new lead's first plan counts one unplanned grant
       too many, which costs a plan miss and a hold of two cycles but
       never a word, because R2 still grants from R1c's exact count and
       free banks

The mutant check was not run again after ``read_lead_fault`` was added.
With it, ``make read-side-tests`` on ``e2620ef`` (8 jobs, build 1,803 s)
passes 111 of 111 runs, and ``make bench`` passes 16 of 16 items.
The review tests (6 of 6 with the ``scan_en`` constraint check), the
four-state check and ``make lint`` pass on ``c8bc16f``.

Layout
------

Synthesis of ``c8bc16f`` gives 163,221 cells (34,729 um2), 16,626 in the
read arbiter, against 161,256 for ``364edbc``. Setup at SS with
placement parasitics at the start of placement repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - Repair start
     - Worst endpoints
   * - ``364edbc``
     - -217.8 ps, 810 endpoints
     - ``priority_mask_q``
   * - Lead chosen in the same cycle
     - -260.1 ps, TNS -34.4 ns, 599 endpoints
     - ``lead_age_q``, ``lead_q`` (from ``credit_returning`` through
       R1b's requests), then ``pick_q`` and ``read_reserve``
   * - ``c8bc16f``
     - -794.0 ps, TNS -450.2 ns, 2,985 endpoints
     - ``priority_mask_q``, ``pick_q``, ``behind_mask_q``,
       ``read_reserve``, and 128 of the contexts' ``ahead_q``

On ``c8bc16f`` the worst path runs from ``lead_q[6]`` through four
placement buffers of about 100 ps each to the selection of the lead's
context, then its first planned word (``lead_pick``) through R1b's
rotation to ``priority_mask_q``. The contexts' lap counters, which the
change did not touch, also fail on wires of 100 to 175 ps a stage, so
the region is placed more spread out than before.

.. figure:: placement_density_lead.png

   Cell density after global placement of ``c8bc16f``
   (``make placement-image``). The read control region south of the band
   is filled at an even, low density, where the placement of ``364edbc``
   (placement_density_rescue.png) was denser with empty patches. Global placement
gives the same -843.6 ps (TNS -559.3 ns) at 4 and at 6 threads, so the
difference comes from the netlist, not from the run. The repair was
stopped after 25 minutes without a first iteration.

Open
----

* Layout of the lead. The lead's plan must not decide R1b's pointers
  and picks in the same cycle as the selection of its context. A form
  that registers the selected context a cycle ahead, or that gives the
  lead its pick whenever it is armed, is the next step, then placement,
  clock tree, route, ECOs and sign-off.
* Survivors 10 and 109 of the mutant check, which no output check on
  legal input catches (above).
