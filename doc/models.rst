VGU buffer protocol models
==========================

The fill, read, release and reorder rules of the VGU are ordering rules of a memory, so we check them exhaustively on two small Murphi models rather than by simulation alone.
The message model follows whole messages (packets, writes, indices, results, rows, releases and reports) and asks whether the rules of the VGU interface document give every gather its own data, in order, and always finish.
The pipeline model follows the grant and reorder path edge by edge, as the VGU plan lays it out, and asks the same of the registers, arbiters and slots that implement it.
Both run at the smallest size at which requests collide, with two lanes and two halves.

The checker is rumur 2025.02.02 from the Debian package ``rumur`` (``apt-get install rumur``).
Its C output is compiled with ``cc -O2 -mcx16`` and run with two threads.
Idle fields (empty slots, free halves, unused registers) are set undefined so that they do not multiply the states.

Running
-------

``make model`` runs five checks, two of the message model and three of the pipeline model, and fails if any of them finds a counterexample, crashes, cannot find rumur or exceeds 300 seconds.
The sizes and switches that differ from the model files are set by ``sed`` into ``build/model``, and a run whose edit changes nothing fails.
``make model-negative`` runs six broken variants and fails unless each one gives its expected counterexample.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
   * - ``vgu_messages``
     - message model, each source in one half
     - 633,836
     - 21 s
   * - ``vgu_messages_split``
     - message model, two-register sources take both halves
     - 384,064
     - 12 s
   * - ``vgu_pipeline``
     - pipeline model, three gathers, the third reusing half 0
     - 227,755
     - 17 s
   * - ``vgu_pipeline_window``
     - pipeline model, two gathers, two indices of lane 0 in one source
     - 351,419
     - 25 s
   * - ``vgu_pipeline_rotate``
     - as the window run, without the full-window rule
     - 348,923
     - 25 s

All five found no error.
Generation and compilation add about 10 seconds a run, and the whole target took 2 minutes 50 seconds, ``make model-negative`` 1 minute 47 seconds.

Message model
-------------

The model holds the sequencer, two lanes and the unit.
The sequencer sends CONFIG and GATHER packets, and sometimes a packet that the unit rejects.
Each lane writes its source elements, sends its indices and takes its results as three independent streams, in any order and at any time, as the lane rules allow.
The unit keeps the gather table, a two-entry write queue per lane, the fill with its row register, the two half contexts (free, filling or full, owner and watermark), an index port, issue window and result register per lane, and the lane pointers from which it releases halves and completes gathers.

The unit takes each of its own steps as soon as it can, inside the message that enabled it.
The lanes and the sequencer alone choose the order of events, which keeps the interleavings to those that the ports can create, and the unit's own timing is left to the pipeline model.
The program (configuration and index count of each gather) is chosen one gather at a time, when the sequencer or a lane first needs it, and each index value is chosen when it is sent.

Data is abstracted to the gather that wrote it and its element number.
A result must carry its own gather and element, or zero for an out-of-range index.
Each index carries the number of the lane's indices still ahead of it, and a result must carry zero.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - unit
   * - lanes
     - 2
     - 8
   * - ``S`` (elements of a register in a lane)
     - 1 (2 with ``BOTH_LAYOUTS``)
     - 4 to 32
   * - ``R``
     - 1 or 2
     - 1, 2, 4 or 8
   * - registers in a half
     - 2, or 1 in the split run
     - 4
   * - issue window (``REORDER_DEPTH``)
     - 2
     - 6
   * - write queue
     - 2
     - 2
   * - gathers accepted and not complete
     - 2, numbered modulo 4
     - 4, numbered modulo 8
   * - index count ``C``
     - 1 to 3
     - 1 to 2,048

Properties
~~~~~~~~~~

* A row may be written only into a half that is filling for the row's gather, in watermark order.
* A read returns the word of its own gather, never a word left by an earlier owner of the half.
* Each lane receives its results in the order of its indices, across gathers.
* Completions are reported in acceptance order, and never ahead of an earlier rejection.
* No deadlock: while a planned gather is unreported, some message can still be sent or taken. Every message other than a rejected packet moves a gather forward, and without a completion only a bounded number of them exist, so a gather that never completed would end in a state that this check rejects.

A message that the receiving state does not expect is an assertion: a GATHER over a live number or out of acceptance order, an index decoded for another gather than the lane's, a row for a half that is not filling for it, a completion out of order.

Decisions
~~~~~~~~~

* The next source takes the lower free half when the fill reaches it, at the pop of the last row of the source before. A source of more registers than a half holds waits for both halves and fills half 0 first. Part ``p`` of such a source sits in half ``p``, so the half contexts need no pass field.
* A popped row waits one step in the row register before it is written, so a half can change hands between the pop of a source's last row and its write.
* A lane whose share of a live gather is 0 moves its decode pointer past that gather at once.
* The index port register holds one index beyond the window, and decode waits for the gather to be live and for a free slot.
* A gather completes once its halves are released and every lane's retire pointer has passed it. Release therefore comes no later than completion.
* Gather numbers are moved down after every completion so that the oldest is number 0. The rules compare numbers only with each other, so this drops copies of the state that differ in numbering alone. The modulo arithmetic of the pointers is therefore not exercised beyond the window of live gathers.

Left out
~~~~~~~~

* The lanes name one element of each row (``ONE_PER_ROW``), chosen so that consecutive rows come from different lanes, and one value stands for every out-of-range index. With every element allowed the main size has 3,924,966 states and passes in 132 s.
* Only ``S = 1`` sources are planned. With ``S = 2, R = 1`` as well (``BOTH_LAYOUTS``) the main size has 2,185,884 states and passes in 70 s. The startstate checks for every configuration that each source element is read back from the row, word and lane that wrote it.
* Lanes see at most two gathers ahead of the oldest unreported one, and two gathers are live at a time. A third planned gather made the state count grow past ten million.
* Bank conflicts, arbitration, cycle timing, reset and scan.

Pipeline model
--------------

One rule firing is one rising edge of ``clk``.
The rule's parameters are the lanes' inputs in the cycle before it: an index offered or not, ``lane_result_ready``, and whether every write queue head holds the next source element.
A lane raises ``lane_result_ready`` only while a result is presented.
Every gather is accepted at reset, the command channel being covered by the message model, and when all gathers have completed the model returns to its start state.

Per lane the model holds the index port register, the decode context, the issue window that is also the reorder buffer, the request register, the registered crossbar select, the result register and the two lane pointers.
The unit holds the 16 bank round-robin pointers (four here), the SRAM words, the SRAM output of the cycle after a read, the fill with its row register, the half contexts and their registered copies.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - model
   * - I
     - ``t``
     - index into the port register
   * - D
     - ``t + 1``
     - entry and reorder slot allocated, eligibility from the copies, request register may load it
   * - G
     - ``t + 2``
     - granted in the cycle before, SRAM read, crossbar select registered, entry departed
   * - M
     - ``t + 3``
     - slot written from the SRAM output
   * - R
     - ``t + 4``
     - oldest slot, once complete, into the result register

A row popped at edge ``e`` is written at ``e + 1``, when the watermark rises, and the arbiters of its half grant nobody in the cycle before.
The copies load the half contexts at ``e + 2``.
An entry already waiting in the window takes its eligibility register from the copies at ``e + 3``, is requested at ``e + 4`` and granted at ``e + 5``.
An index decoded at ``e + 3`` or later takes its eligibility straight from the copies and is requested at its decode edge.
Release and completion use the lane pointers registered at the edge before.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``vgu_pipeline``
     - window runs
   * - lanes, halves, banks per half, words per bank
     - 2, 2, 2, 2
     - 2, 2, 2, 2
   * - issue window
     - 2
     - 2
   * - gathers (``R``, ``C``)
     - (2, 2), (1, 1), (1, 1)
     - (2, 3), (1, 1)
   * - indices of lane 0 and lane 1
     - 3 and 1
     - 3 and 1
   * - lane served first after reset
     - 0
     - 1

Index values range over every element of the source and one out-of-range value.

Properties
~~~~~~~~~~

* Results leave each lane in index order, with their own gather's data, and zero for out-of-range indices.
* No reorder slot is written while its result is still in it, no slot is allocated while in use, and the result register is never loaded over a result that is not being taken.
* A granted entry is never granted again. The check uses a bit of its own, set by every grant, rather than the window's departed flag.
* No bank is read in a cycle in which it is written.
* No deadlock: rumur's stuttering check rejects a state from which no choice of inputs changes anything while gathers remain. With a finite program every stall ends in such a state, because a presented request always wins its bank unless the row write blocks it, and the rows are finite.

Decisions
~~~~~~~~~

* The next request follows the VGU plan's policy. "Full" is the window as it stood before the edge, so an index decoded at the edge never sees the full-window rule.
* A slot freed at an edge is allocated from the next edge.
* ``lane_index_ready`` is high in the next cycle when the port register will be empty or will move into a free slot at the next edge, so a transfer never meets a full register.
* The result register loads whenever it is empty or its result is being taken.
* An out-of-range index completes at the edge at which a read granted at the first chance would have written its slot (``t + 3``), so no result is presented before ``t + 4``.
* The next source takes the lower free half, or one being released at the same edge, at the pop of the last row of the source before.
* A gather completes one edge after its half is released.

Left out
~~~~~~~~

* The richer program (``C`` of 2, 1 and 2, with both lanes in the reused half) has 1,635,239 states and passes in 157 s, too long to run with the others. The runs in ``make model`` keep one index of lane 1 in the reused half only.
* Two-half sources, CONFIG and GATHER packets, rejections and the write queues (rows arrive as one input).
* The round-robin pointers start at one fixed value per run.

Findings
--------

* At a depth of 2 a window with two undeparted entries is full, so the full-window rule replaces the rotation after a loss whenever the rotation could act. The rotation is therefore checked in a run of its own, with the rule off.
* At two lanes neither policy can starve an entry: after a loss the bank's pointer favours the loser, which wins its next request there unless a row write blocks the half. The full-window rule matters from three lanes on one bank, beyond these models.
* Registered copies and eligibility computed a cycle ahead add two cycles between a row write and the grant of an entry that waits for it. Release and reassignment stay safe with the lag, because an entry can only become eligible for the gather it was decoded for, and that gather keeps the half until every lane has issued past it.

Counterexamples
---------------

Each counterexample comes from a broken variant in ``make model-negative``.
The bench test is given with it.
A bench run of the unit as built must pass each test, and the variant shows what the test would catch.

Lane writes waiting for an index (message model, ``WRITE_WAITS_FOR_INDEX``)
  Two gathers of ``R = 2, C = 3`` are accepted.
  Lane 1 writes its source of gather 0, lane 0 sends its two indices of gather 0 (both element 0) and its first of gather 1, and stops writing while its next index waits.
  Its window holds two reads of row 0, which needs lane 0's write, so nothing moves (invariant "no deadlock while work is outstanding").
  This is the lanes' rule rather than a unit fault.
  Bench test: a lane sends the indices of two gathers before any of its source writes, until ``lane_index_ready`` falls, and only then writes. ``lane_write_ready`` must stay independent of the index port and every gather must complete.

Release on departed indices alone (message model, ``EARLY_RELEASE``)
  Gather 0 (``R = 1``) has one out-of-range index and gather 1 (``R = 1, C = 2``) follows.
  The out-of-range index departs at decode, so every lane has issued past gather 0 and half 0 is released before its only row is written.
  At the pop of that row the fill moves to gather 1, which takes the lower free half, half 0.
  Gather 0's row is then written there and counted as gather 1's row 0, and lane 1's index 0 of gather 1 returns gather 0's element 0 ("read returned another gather's data").
  With the ownership check on, the same variant stops earlier, with a two-register gather whose row is written into a half already freed ("row written into a half that is not filling").
  Bench test: gather A whose indices are all out of range (or all on rows already written) while one lane holds back A's last source element, followed at once by gather B with an index on element 0. B's result must be B's element 0, and A's half must stay owned until A's last row is written.

Grant seen a cycle late (pipeline model, ``GRANT_SEEN_LATE``)
  Lane 1's index waits for row 0 and is presented once eligible.
  The window learns of the grant a cycle late, takes its request as lost and presents the same entry again, which is granted again ("entry granted twice").
  The grant loop must close in one cycle, as the VGU plan requires.
  Bench test: a lone index on a written row with no competing lane, checked by a monitor that every request the window presents is to an entry not granted before, and that each index produces exactly one SRAM read.

Oldest of the complete slots (pipeline model, ``OLDEST_COMPLETE_ANY``)
  Lane 0 sends element 0 of gather 0, whose row is not yet written, then an out-of-range index of gather 1.
  The out-of-range entry completes first and is moved into the result register ahead of the older one ("result out of index order").
  The index pipeline's "oldest complete slot" must be read as the oldest slot, once it is complete.
  Bench test: an index on a row that is still being filled, followed by an out-of-range index. The zero result must come second.

Result register loaded only by ready (pipeline model, ``LOAD_ON_READY_ONLY``)
  The result register loads only while ``lane_result_ready`` is high.
  A lane that, as valid/ready allows, raises ready only after it sees valid never gets a result, and the unit stalls (rumur "deadlock").
  The load must also happen when the register is empty.
  Bench test: a lane that holds ``lane_result_ready`` low until ``lane_result_valid`` is high, for every result of a gather.

Each bench test is a directed case in one of the testbench runs: ``WRITE_WAITS_FOR_INDEX`` in ``stalls``, ``EARLY_RELEASE`` in ``range``, ``OLDEST_COMPLETE_ANY`` in ``chain``, ``LOAD_ON_READY_ONLY`` in ``backpressure`` and ``GRANT_SEEN_LATE`` in ``collisions``.
The testbench cannot see a second SRAM read of one entry, so for ``GRANT_SEEN_LATE`` it checks what the ports show: exactly one result for the lone index, at the minimum latency, and none after it.
Its reference model also rejects a result without an index, or out of index order, in every run.
The ``collisions`` run also holds a case that the two-lane models cannot reach.
There a lane's oldest index of a gather keeps losing its bank to the other seven lanes, with its younger indices on idle banks, while the next gather waits for the half, at 48 timing offsets.
