Read control region
===================

After the change of the read side (``0f53ff9``), timing repair after
placement ended at -94.0 ps at 613 endpoints, against -3.2 ps for the
RTL of ``412b292`` on the same flow. The worst paths ran inside single
client contexts, with wires of 90 and 191 ps on one path. Reading the
placed cells of client 11 showed why: its state, fill, epoch and row
flops sat at about (185, 48) um beside the configuration registers, its
credits at (165, 158), its pace at (164, 90) and its lap counters and
readable count at (55, 220) beside the write queue. The write side
(about 14,500 um2 of cells) is more than the north strip holds at a
density of 0.50, so the placer had spread it, with the contexts and the
arbiter, over the die.

Fix
---

``flow/placement_regions.tcl`` puts the client contexts, the read
arbiter and the credit counts (about 4,960 um2) in a region south of the
bank band, between the band's outer macro edges, at (61.29 16.16)
(287.77 72.36) um. The region guides global placement only:
``flow/post_global_place.tcl`` checks that no more than 1% of its
members lie outside and removes it. The global placer honours the
region (``Initialize Region`` and a Nesterov pass of its own in the
log)::

    Read control region: 40053 instances, 4959 um2 in 12728 um2 at (61.29 16.16) (287.77 72.36) um
    Took 1073 seconds: global_placement -density 0.5 ... -routability_driven -timing_driven ...
    Read control region: 0 of 37000 members placed outside

The check after global placement was run once on the database before
global placement, where it fails as it must (40,290 of 40,290 members
outside, FLW-0915).

Two RTL changes that keep the function shorten R1b's and R1c's inputs
(``ca12271``): a registered flag of a credit return, and the compare of
a written ``CREDIT_POOL`` value made once for all candidates. A yosys
equivalence run proves all 5,525 matched registers and outputs of the
arbiter equal to those of ``0f53ff9``. On ``ca12271`` the sign-off
bench passes 16 of 16 (52 s of simulation on a loaded machine, against
40), coverage 3 of 3 and mutants 2 of 2 (``make function-checks``), and
the read-side tests 5 of 5.

Results
-------

All runs at SS with placement parasitics, on this machine (15 cores).
The figures are the flow's own repair tables, and the unit split comes
from a probe of the repaired database.

.. list-table::
   :header-rows: 1

   * - Run
     - After placement repair
     - Failing units
   * - No region, RTL of ``0f53ff9``
     - -94.0 ps, 613 endpoints
     - contexts -100, R1b -66, configuration -62, pairer -58
   * - Region, netlist of ``0f53ff9``
     - -35.1 ps, 25 endpoints
     - R1b only (``behind_mask_q`` -36.5, ``priority_mask_q`` -18.6,
       ``pick_q`` -13.8), R1c -9.5
   * - Region, RTL of ``ca12271``
     - -90.0 ps, 73 endpoints
     - R1b only (``pick_q`` -92.7, ``priority_mask_q`` -70.9,
       ``behind_mask_q`` -55.1), every other unit within -8.5 ps
   * - Region of the contexts alone, ``ca12271``
     - -74.3 ps, 27 endpoints
     - R1c ``candidate_next_row_q``
   * - Region 20% narrower, ``ca12271``
     - -174.9 ps, 1,567 endpoints
     - arbiter

On the global placement of the ``ca12271`` run, the floorplan check
passes 21 of 21 (``make check-floorplan``) and ``signoff run --early``
passes lock, placement, exceptions, constrained and sdc.

The region cures the torn contexts: their paths, -100 ps before, are
within -3 ps. The contexts alone in the region leave the arbiter to
drift away from them, and a narrower region packs the arbiter too
tightly, so the full region stays. What remains is R1b, whose pick path
is a request (about 210 ps from the credit flag), a fanout tree to the
counting networks (about 150 ps), four levels of saturating counts and
the final select. Between two netlists of the same function the result
moved from -35 to -90 ps, so R1b has no margin.

The clock tree of the ``ca12271`` run (``make cts``, 8 threads) was
built and repaired: -608.6 ps before repair, -89.2 ps (TNS -23.0 ns)
after it, hold met at SS and FF in func and in shift, flop latencies
364.0 to 470.7 ps at SS (106.8 ps apart before the balance that global
routing does). The setup repair took 68 minutes.

Next
----

``25df26b`` counts each R1b group with one prefix that starts again at
its pointer, so R1b has two counting networks instead of four and each
request drives half the cells. yosys proves that both pointer masks stay
suffixes and that, on such states, the arbiter equals that of
``ca12271``. It synthesizes to 160,394 cells (``make synth``, read arbiter
15,208), against 160,849 for ``ca12271`` (read arbiter 15,695). This
RTL is not yet placed. Its layout, from synthesis
through routing and sign-off, is the next run.

Not run: global routing, routing and sign-off of any of these
databases.
