Ordering model
--------------

The ordering of the shared buffer is checked in two Murphi models before
its RTL: the write queue's out-of-order bank writes, the readable prefix,
the arbiter's stages with their bypass, and the epochs. Both are in
``model/murphi``:

* ``buffer_messages.m`` treats each word's events (enqueue, pick, written
  mark, grant, SRAM access, fault) as messages between units that act in
  any order. A unit that receives a message its state does not expect
  fails an assertion.
* ``buffer_pipeline.m`` steps the pipeline one cycle a rule, with the
  queue entries, scoreboards, client contexts, the write pick register,
  the arbiter's R1a flags, R1b picks and R1c candidates, and only the
  stalls and bypasses that this specification states.

Running the models
~~~~~~~~~~~~~~~~~~

You run them with ``make model``, outside CI. It needs rumur
(``apt-get install -y rumur``). Each run generates its checker into
``build/model``, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads with a limit of 300 s. A run over the limit fails. Each run
prints one line, and the target ends with ``model: all runs as
expected``. A failing run leaves its trace in ``build/model/NAME.log``.

The model sizes are the smallest at which requests collide:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Models
   * - Clients
     - ``CLIENTS``
     - 2
   * - Banks, bank of word ``n``
     - 7, ``(n + 3c) mod 7``
     - 3, ``(n + c) mod 3``
   * - Region
     - ``rows`` rows of 7 words
     - 1 or 2 rows of 3 words
   * - Words completed a cycle
     - 8, at most 4 of one client
     - 2
   * - Write queue entries, writes a cycle
     - ``QUEUE_DEPTH``, 4
     - 3, 2 (message model 2, any)
   * - Grants a cycle, R1c count limit
     - 4, 8
     - 2, 4
   * - Pace and credits
     - counters
     - one counter for client 0, 2 or 4 words
   * - Epoch
     - ``EPOCH_BITS``
     - 1 bit
   * - Start threshold
     - ``CLIENT_START``
     - 2 words

Pace and credits enter the arbiter only as the lesser of the two, and
both fall by one for each grant, so the pipeline model keeps one counter
for them. R1a adds the cycle's pace to it, as the design adds the pace
and credits that reach the contexts at the next edge. Client 1 always has
pace and credits to spare.

In the pipeline model the SRAM access is checked in the cycle in which
the grant is decided, together with the writes picked one cycle earlier.
In the design both reach the SRAM two cycles later, so their order is the
same. The written mark is applied one cycle after the pick is registered,
and a mark of an old epoch is ignored (section Write queue).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 10 10

   * - Run
     - Settings
     - Properties
     - States
     - Time
   * - ``messages``
     - region of 1 row, 2 queue entries, 2 SRAM accesses and 2 marks in
       flight, client 0 faults
     - safety, progress
     - 2,400,428
     - 14 s
   * - ``pipeline_faults``
     - region of 1 row, client 0 faults, pace up to 2 words
     - safety
     - 431,224
     - 36 s
   * - ``pipeline_progress``
     - region of 1 row, no fault, the input may end
     - safety, progress
     - 367,918
     - 58 s
   * - ``pipeline_full_rate``
     - regions of 2 rows, pace up to 4 words, client 1 sends nothing
     - safety, two full grants in a row
     - 9,924
     - 1 s

The pipeline times were measured on two threads. The fault run with
regions of 2 rows explored more than 10 million states without an error
in 480 s on two threads, without finishing, so it is not part of
``make model``.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - One access per bank per SRAM cycle
     - Assertion on every write and grant of a cycle (pipeline). In the
       message model every access takes one place in a single SRAM order.
   * - Data
     - The checker keeps, for every location, whether it holds a written
       and unread word of the current epoch. A read must find the word it
       was granted for. A write must not land on an unread word. A word
       written after its client's fault is never readable.
   * - Order
     - Every read must be the next offset of its client in the epoch.
       Reads granted before a fault complete in their own order.
   * - Readable prefix, fill, pace and credits
     - Every grant is checked against the true count of words enqueued
       and not granted, and against a counter of pace that falls at the
       grant itself. Invariants hold the context's fill and pace to the
       offsets and grants, and every written mark to an unread word.
   * - Epochs
     - Every queued word, mark and write carries a model-only stale flag,
       set at its client's fault. A stale mark that matches the epoch
       fails.
   * - Progress
     - Once every client runs and the input ends, the queue must drain
       and every enqueued word must be granted, from every reachable
       state. The message model checks the same with its input open.
   * - Bypass at full rate
     - A cover: one client granted the full width in two consecutive
       cycles must be reachable.

``make model`` also runs every planted rule error listed below, and
passes only when each gives its counterexample. The bank check of the
pipeline model is not reached by any of them, because R2 takes its
free banks from the same mask.

Decisions
~~~~~~~~~

These rules were fixed while the models were written, and the design
follows them.

#. R1c saturates a client's request count at eight words, two cycles
   of grants, and not at four. R2 subtracts up to four grants of the
   previous cycle, so with a limit of four a client granted four words is
   granted none in the next cycle, and one client gets at most two words
   a cycle (design review, finding R9). R2 grants at most four.
#. R1c subtracts the grants of the previous cycle from pace and
   credits as well as from the readable words. R2 subtracts its own
   previous grants from the R1c count, and starts the client's run
   that many words further on.
#. R1c counts from the contexts of its own cycle, not from the R1a flags.
   The flags are a cycle old and lack the grants of two cycles, so a
   count taken from them would need a bypass of two cycles of grants. The
   flags only decide the picks, and a pick that finds no words costs a
   candidate, never a wrong grant.
#. A fault drops its client's picks and R1c candidate, so R2 grants
   nothing to that client in the next cycle. Grants decided in the fault
   cycle and in the cycle before still charge pace and credits, because
   their pairs are sent, but they do not change the new epoch's fill,
   read position or written marks.
#. When a fault and a written mark of the same client meet in one clock
   edge, the fault's clear wins. A mark carries its epoch, and the
   context ignores a mark of another epoch.
#. The write queue frees a stale entry by a flag cleared when its
   client's epoch changes, not by comparing epochs at the pick. A word
   can wait in a busy bank for longer than it takes the client to fault
   again, so with an epoch compare alone a wrapped epoch makes an old
   word live. A mark may compare epochs, because it lives one cycle and
   the epoch cannot change four times in that cycle. The message model
   states this as a rule: an epoch is not reused while a queued word or
   a mark still carries it.
#. A word picked in the fault cycle is still written. This is harmless,
   because the new epoch's word for the same location enters the queue
   after the fault and is written after it.
#. Writes and reads reach the SRAM in one order. The queue picks the
   writes of an SRAM cycle before the arbiter grants reads for it
   (finding R11), and reads leave in grant order across all banks. With a
   separate order per bank, a client's word in one bank is read before
   its older word in another bank and leaves out of order.
#. The overflow test uses fill less the grants registered in the
   previous cycle, the value that fill takes at the next edge. The model
   holds with it.
#. A client that is filling holds its words until its start threshold,
   so the progress property asks for a drained buffer only once every
   client runs.

Counterexamples and testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each planted error is selected by ``PLANTED`` in the model. Errors 2 and 3
of the pipeline model are the first rules as stated before decisions 1
and 4, and error 1 of the message model is a mark without its epoch.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Planted error
     - Counterexample
     - Testbench case
   * - Pipeline 1, R2 without the bypass
     - Client 0 has one word of pace. R1c counts it in two
       consecutive cycles, and R2 grants it twice (grant beyond pace
       or credits).
     - Credit back-pressure run with credits returned one at a time, and
       the assertion that pairs sent never exceed credits.
   * - Pipeline 2, no flush of the pick, candidate and grant registers on
       a fault
     - Client 0 overflows in a cycle in which R1c counts it. In the
       next cycle R2 grants word 0 of the new epoch, which is not
       written. In other traces the old grant is taken from the new
       epoch's fill, which goes below 0.
     - Overflow run in which the fault falls in the cycle after R1c
       counts the client, and in a cycle with a grant to it. Assertions
       that every grant lies in its client's readable prefix of the
       current epoch and that fill never goes below 0.
   * - Pipeline 3, R1c count limited to one cycle of grants
     - The cover of two full grants in a row is never reached.
     - Run of one client of 80 slots at full rate, which must read 2.5
       words a cycle without overflow.
   * - Pipeline 4, written mark wins over the fault's clear
     - A word picked in the fault cycle leaves a mark in the new epoch.
     - Overflow run with a busy bank, so that a word of the client is
       picked in the fault cycle. Assertion that no mark lies outside
       fill.
   * - Pipeline 5, R1c without the subtraction
     - Grants beyond pace in consecutive cycles.
     - As for pipeline 1.
   * - Pipeline 6, a request only with two readable words
     - Once the input ends, the last word of a client is never read
       (progress fails).
     - Each run ends by draining every client and checks that every
       word sent was read.
   * - Message 1, mark without its epoch
     - A mark of the old epoch lands after the fault and marks a word of
       the new epoch that is not written.
     - As for pipeline 4.
   * - Message 2, epoch compare at the pick
     - Client 0 overflows and then underflows while a mark of its first
       epoch is still on its way. With a one-bit epoch the mark matches
       again and is taken. A queued word of the first epoch turns live in
       the same way.
     - Underflow run that repeats a fault while the client's words wait
       behind the aligned wave of the write queue's worst case. Assertion
       that no queue entry of an old epoch is live.
   * - Message 3, a write placed ahead of granted reads
     - The write of the next lap lands before the read of the word it
       replaces (finding R11).
     - Run of 1-slot and odd-slot clients across many region wraps with
       busy banks, and the assertion of one access per bank per SRAM
       cycle.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Credit returns that R1b counts before they reach the contexts. Pace
  and credits are one counter, and R1a adds the cycle's pace to it.
* Local-fault pairs of a filling or fault client, which use pace and
  credits but no bank, and the disabled state. Enable and disable advance
  the epoch as a fault does.
* Packet boundaries. A client refills from its first word after a fault.
* The queue's entry groups with one read port each, its age matrix (the
  model keeps the entries in age order), its depth and word loss. The
  input is held while the queue is full, so the depth is left to the
  testbench's worst-case run.
* Faults of both clients. Only client 0 faults and has a pace counter.
* Pace saturation. Pace is added only where it fits.
* The read pipeline after the SRAM and the six-cycle latency.
* Calendar switches, resets and BIST.
* Fairness. The progress properties ask that a drained state is reachable
  from every state. A client whose reads lose their banks to writes
  forever is not excluded, and is left to the full-rate bench run.
