VGU interface
=============

The VGU gathers vector register elements for the eight lanes of a vector core.
For each gather the lanes first write the source register group into the unit,
then each lane sends indices, and the unit returns one 64-bit result per index,
in the order in which that lane sent its indices.
A sequencer channel carries the commands and reports each completed gather.

This document gives everything that can be seen at the ports.
It is the reference for the testbench and the reference model.
The unit has one functional clock (``clk``), one reset (``rst_n``) and a scan shift mode.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 8
     - lanes, fixed
   * - ``REORDER_DEPTH``
     - 6 (4 to 8 allowed)
     - indices that one lane can hold between decode and its result register

Ports
-----

All lane ports are on the north edge.
Lane ``l`` owns bits ``[64l+63:64l]`` of each data bus, bits ``[16l+15:16l]`` of ``lane_index``, and bit ``l`` of each valid and ready.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - registered
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low
   * - ``lane_write_valid``
     - in
     - 8
     - yes
     - source element offered
   * - ``lane_write_ready``
     - out
     - 8
     - yes
     - source element accepted
   * - ``lane_write_data``
     - in
     - 512
     - yes
     - source element, one 64-bit slot a lane
   * - ``lane_index_valid``
     - in
     - 8
     - yes
     - index offered
   * - ``lane_index_ready``
     - out
     - 8
     - yes
     - index accepted
   * - ``lane_index``
     - in
     - 128
     - yes
     - 16-bit index a lane
   * - ``lane_result_valid``
     - out
     - 8
     - yes
     - result presented
   * - ``lane_result_ready``
     - in
     - 8
     - no
     - result taken; also loads the result register in the same cycle
   * - ``lane_result_data``
     - out
     - 512
     - yes
     - 64-bit result a lane
   * - ``seq_valid``
     - in
     - 1
     - yes
     - packet offered
   * - ``seq_ready``
     - out
     - 1
     - yes
     - packet accepted
   * - ``seq_data``
     - in
     - 64
     - yes
     - packet
   * - ``seq_done_valid``
     - out
     - 1
     - yes
     - report presented for exactly one cycle
   * - ``seq_done_data``
     - out
     - 16
     - yes
     - report
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` as the clock
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs

Every handshake is valid/ready.
A transfer happens at a rising edge of ``clk`` where both are high.
A sender must keep valid and data stable until the transfer.
Every input except ``lane_result_ready`` goes straight into a register, and every output comes straight from one.
The result register of a lane loads the lane's next result whenever it is empty or its result is taken in that cycle, so ``lane_result_ready`` also enables that load, and a lane that holds it high takes one result in every cycle.

In functional mode ``scan_mode`` and ``scan_en`` are low.
``scan_out`` has no functional meaning.

Data layout
-----------

A gather works on a source group of ``R`` vector registers (``R`` = 1, 2, 4 or 8) with element width ``SEW`` (8, 16, 32 or 64 bits).
From these we use:

* ``E = 2048 / SEW``, the elements of one register (256, 128, 64 or 32),
* ``S = E / 8``, the slice that one lane holds of one register (32, 16, 8 or 4),
* ``N = R x E``, the elements of the source group (at most 2,048).

Every element travels in one 64-bit slot, whatever ``SEW`` is.
The unit stores the whole slot and returns it unchanged, so bits above ``SEW`` come back as they were written.

Lane ``l`` holds elements ``l x S`` to ``l x S + S - 1`` of every register.
Source element ``k`` of the group therefore lies in register ``r = k / E``, lane ``(k mod E) / S``, at offset ``k mod S`` of that slice.

Sequencer channel
-----------------

Packets
~~~~~~~

The packet type is in ``seq_data[63:60]``.
Bits not named below are ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - fields
   * - 1
     - CONFIG
     - ``[1:0]`` SEW code (0: 8, 1: 16, 2: 32, 3: 64); ``[5:4]`` register code (0: R = 1, 1: 2, 2: 4, 3: 8)
   * - 2
     - GATHER
     - ``[11:0]`` index count ``C``; ``[23:16]`` tag
   * - other
     - none
     - rejected with status 1

CONFIG sets the configuration register.
After reset it holds SEW 8 and R = 1.
A GATHER packet starts a gather with the configuration that stands when the packet is accepted.
A later CONFIG changes only later gathers.

The index count ``C`` is the number of destination elements of the gather, over all lanes together.
It must satisfy ``1 <= C <= N``.
A GATHER packet outside this range is rejected with status 2 and starts nothing.

Gathers are numbered in the order in which they are accepted.
At most four gathers can be accepted and not complete.
``seq_ready`` is low in the cycle after each accepted packet, while four gathers are outstanding, and while a rejection is waiting to be reported, whatever the next packet is, and high in every other cycle outside reset.
A rejection stops blocking at the edge at which its report is presented, and a gather stops counting as outstanding at the edge after its report is presented.
The channel therefore takes at most one packet every two cycles.

Reports
~~~~~~~

``seq_done_valid`` is high for one cycle for each report.
There is no back-pressure, so the sequencer must take a report in any cycle.

.. list-table::
   :header-rows: 1

   * - ``seq_done_data`` bits
     - content
   * - ``[7:0]``
     - the tag of the GATHER packet, or ``seq_data[23:16]`` of a rejected packet
   * - ``[15:8]``
     - status: 0 gather complete, 1 unknown packet type, 2 index count out of range

A gather is complete when its whole source has been written into the buffer and every lane has delivered its last result of it.
Completions are reported in the order in which the gathers were accepted, one a cycle at most.
A completion is reported at the latest of three edges after the gather's last result is taken, one edge after its last source row is written, and two edges after the previous completion report.
A rejection is reported two edges after its packet is taken, or one edge later when a completion is reported at that edge.
A rejection is reported before the completion of any gather accepted after the rejected packet.
Its order against completions of gathers accepted before it is free.

Source writes
-------------

For each gather, every lane writes ``R x S`` elements: its slice of register 0, then of register 1, and so on, each slice in increasing offset.
Lanes write the sources of successive gathers back to back, in the order in which the gathers are accepted.
Writes may arrive before the gather's GATHER packet; they wait in the unit and are used once the gather is accepted.

Each lane has a two-entry write queue.
The unit stores a row, one element from every lane, in each cycle in which all eight queues hold an element and a buffer half is free for that source.
A lane that stops writing therefore stalls all writes, and the other lanes see ``lane_write_ready`` fall once their queues are full.

Indices
-------

Share of each lane
~~~~~~~~~~~~~~~~~~

Destination element ``p`` (0 to ``C - 1``) belongs to lane ``(p mod E) / S``, as the lanes hold vector registers.
Each lane sends the indices of its own destination elements, in increasing ``p``.
Its share of a gather is

``share(l) = (C / E) x S + min(S, max(0, (C mod E) - l x S))``

with integer division.
For example SEW 8, R = 1 and ``C`` = 100 give shares of 32, 32, 32, 4, 0, 0, 0 and 0.
A lane with a share of 0 sends nothing for that gather.
After gathers in which a lane has no share, the edge at which it decodes its next index is free; the bound of the order of service holds.
The unit counts each lane's indices against its share and so assigns every index to its gather.
A lane sends the indices of successive gathers back to back, in acceptance order.
The unit may accept indices of a gather whose GATHER packet has not arrived yet; they wait inside the unit.

Results
~~~~~~~

Index ``i`` (16 bits, unsigned) returns source element ``i`` of its own gather when ``i < N``, and zero when ``i >= N``.
Each lane receives exactly one result for each index that it sent, in the order in which it sent them, across gathers too.
The result is the 64-bit slot exactly as the lane that held element ``i`` wrote it.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - several lanes on one bank in a cycle
     - one is served a cycle, in the order of service below; results stay in index order at each lane
   * - a source row and reads on one bank
     - the row is written first; the reads wait
   * - two lanes on one word
     - both get the word's data, each served as a request of its own
   * - a read of an element whose row is not written yet
     - it waits until the row is written, and never returns older data
   * - an index of a later gather on a half still owned by an earlier one
     - it waits until its own gather owns the half and its row is written
   * - a half being released and filled again
     - the half is released only when its gather's last source row is written and every index of that gather has been served or found out of range; the next source goes into it only then
   * - an out-of-range index
     - it returns zero without a buffer read, in its place in the lane's order

Order of service
~~~~~~~~~~~~~~~~

Each bank has a round-robin arbiter of its own.
Among the lanes that request a bank in a cycle, it serves the first one after the lane it served last, counting upward from that lane and wrapping from 7 to 0.
After reset lane 0 comes first at every bank.
A source row owns all eight banks of its half in the cycle in which it is written, so no read is served there in that cycle and the round-robin position stays where it was.

A lane requests one bank a cycle, for one of its waiting indices (accepted, with its row written, and not yet served).
The request presented in the cycle after edge ``E`` counts a row as written when it was written at edge ``E - 2`` or earlier for an index decoded at ``E``, and at edge ``E - 3`` or earlier for an index decoded before ``E``.
It requests:

* after a grant, or after a cycle without a request, its oldest waiting index,
* after a lost request, its next younger waiting index, where an index decoded at that edge counts as the youngest, or its oldest waiting index when none is younger, or the same index again when no other waits,
* while its window was full in the cycle before (``REORDER_DEPTH`` indices between decode and the result register), only its oldest index not yet served.

An index that waits in the index register for a slot is decoded at the edge after a slot frees.

After a lost request the younger indices of a lane can therefore go ahead of the one that lost, which keeps the lane busy on other banks.
The index that lost is then not requested in every cycle, and round-robin alone does not bound its wait.
The full window ends that, since from the cycle after its window is full the lane requests nothing but its oldest index.

An index is requested in every cycle from the cycle after it is the oldest unserved index of a full window, or once it is the only index of its lane without a result.
From then on, with ``k`` lanes (its own included) requesting its bank, it is served after at most ``k - 1`` grants of that bank to other lanes, because a lane that has been served comes after it in the round robin.
In every such cycle the bank either grants or writes a row, so the index is served within ``k + w`` cycles of its first such request, where ``w`` is the number of rows written into its half meanwhile.
Until it is served, only its own gather writes that half, so ``w`` is at most the rows of that gather still to come in the half.

At the ports the bound reads as follows, with the terms in the table.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - ``e``
     - first edge of a run of edges at which, after the transfers of the edge, the lane has either exactly one or at least ``REORDER_DEPTH + 1`` accepted indices without a result presented (one of them in the index register), and no result waiting in its result register
   * - ``X``
     - the oldest of those indices
   * - ``s``
     - the edge at which the row of ``X`` is written. Each write queue holds two elements, so row ``q`` is written by the edge at which any lane's element of row ``q + 2`` of its write stream is accepted.
   * - ``g``
     - the edge at which the GATHER packet of ``X`` is accepted
   * - ``k``, ``w``
     - as above, while ``X`` waits

The result of ``X`` is presented by edge ``max(e + 1, s + 3, g + 4) + k + w + 2`` and can be transferred at the next edge.
For an out-of-range ``X`` the term ``s + 3`` drops out and ``k`` is 1.

Rules for the lanes
~~~~~~~~~~~~~~~~~~~

The fill needs all eight lanes, so each lane must keep its three streams independent:

* a lane must never make a write wait for the acceptance of an index or of a result,
* a lane must never make the acceptance of a result wait for a write.

A lane may hold ``lane_result_ready`` low for any time.
Under these rules, and as long as the lanes go on writing the sources and indices of accepted gathers, every gather completes.

Timing
------

These figures hold with ``REORDER_DEPTH`` at 4 or more.

* Latency: an index transferred at edge ``t`` whose element was written at edge ``t - 1`` or earlier, and which meets no other request on its bank, gives a result that is presented from edge ``t + 4`` and can be transferred at edge ``t + 5`` at the earliest. No result, an out-of-range one included, is presented earlier than that.
* Peak rate: 16 elements a cycle (eight source elements accepted and eight results delivered in every cycle) over 64 consecutive cycles of overlapped gathers (the source of one is written while another is read). Each change of gather loses about three cycles, so the sustained rate is lower.
* A gather of 256 elements (SEW 8, R = 1, ``C`` = 256) with conflict-free indices delivers its last result within 80 cycles of its first source write, when the lanes write, send indices and take results at full rate, with its GATHER packet accepted no later than its first source write.
* ``lane_index_ready`` stays high for a lane that takes its results at full rate and whose indices meet no collisions and find their rows written.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk`` and passes two register stages before it acts.
Let ``rst_n`` be sampled low at ``k`` consecutive edges ``e`` to ``e + k - 1``.

* The logic is reset at edges ``e + 2`` to ``e + k + 1``.
* Every ready and valid output (``lane_write_ready``, ``lane_index_ready``, ``lane_result_valid``, ``seq_ready``, ``seq_done_valid``) is low from edge ``e + 1`` to edge ``e + k + 2``. No transfer can happen at edges ``e + 2`` to ``e + k + 2``.
* A transfer at edge ``e + 1`` or earlier is taken normally, but all that the unit holds at edge ``e + 2`` is discarded: queued writes, indices, results, commands, the configuration and any report not yet presented.
* The first transfer after reset can happen at edge ``e + k + 3``.

The minimum reset is one edge with ``rst_n`` low (``k = 1``).
It clears every control register from any state, so no longer reset is needed.
The buffer contents are not cleared, and are never visible, since a read waits for its own gather's source.
After reset the configuration register holds SEW 8 and R = 1 and no gather is outstanding.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high, ``rst_n`` is high, and ``scan_clk`` clocks every flip-flop.
The SRAMs are not scanned.
The unit must be reset after shift mode before functional use.

Final revision
--------------

The final revision adds same-word coalescing.
When several lanes request the same word of one bank in the same cycle, they are granted together, the bank is read once, and the word goes to each of them.
The rest of this document holds for the final revision as written: the ports, the packets, the data layout, the results and their order, the rules for the lanes, the timing figures, the reset and scan.
This section only adds the rule for shared grants and refines, through it, the ordering rule for two lanes on one word and the conditions of the timing figures.

Requests and grants
~~~~~~~~~~~~~~~~~~~

Which lanes share a grant depends on the requests present in a cycle, so the rule is stated at the request registers.
In each cycle every lane presents at most one request, for one of its indices, naming a bank (``request_bank``, one of the 16, so the half is part of it) and a word (``request_word``).
A lane chooses the index that it requests as the order of service states, and a joined grant counts there as a grant.
An index is presented only while its own gather owns the half and its word is below the half's watermark, and an out-of-range index is never presented.
A half holds the source of one gather at a time, so two requests that name the same bank and word in one cycle ask for the same element of the same gather.

The order of service picks one winner among the lanes that request a bank, as in the base.
Below, the pointer ``p`` of a bank is the lane after its last winner, so lane 0 after reset.
For bank ``b`` in each cycle:

.. list-table::
   :header-rows: 1

   * - bank ``b`` in the cycle
     - lanes granted at ``b``
     - SRAM access
     - pointer at the next edge
   * - written by a source row
     - none
     - the row write
     - unchanged
   * - not written, no request for it
     - none
     - none
     - unchanged
   * - not written, requested
     - the winner ``w``, the first requesting lane in the order ``p``, ``p + 1``, ..., 7, 0, ..., ``p - 1``, and every other lane whose request names ``b`` and the winner's word
     - one read of the winner's word
     - ``(w + 1) mod 8``

For the order of service only the winner counts as the lane served last.
Lanes that join the winner do not move the pointer, and a lane that requests another word of the bank is not granted in that cycle.
For example, with requests for bank ``b`` from lane 1 (word 5), lane 3 (word 9), lane 4 (word 5) and lane 6 (word 5), and no row write:

.. list-table::
   :header-rows: 1

   * - pointer
     - winner
     - lanes granted
     - next pointer
   * - 0 or 1
     - 1
     - 1, 4, 6
     - 2
   * - 2 or 3
     - 3
     - 3
     - 4
   * - 4
     - 4
     - 1, 4, 6
     - 5
   * - 5 or 6
     - 6
     - 1, 4, 6
     - 7
   * - 7
     - 1
     - 1, 4, 6
     - 2

This replaces the outcome for two lanes on one word in the ordering rules.
The rule holds cycle by cycle.
Two requests for the same bank and word share a grant in every cycle in which both are present and one of them wins the bank.
In any other cycle no grant is shared between them.
A request that loses can be presented again, so the same two requests may miss each other in one cycle and share a grant in the next.
For example, with the pointer of bank ``b`` at 2 and requests for ``b`` from lane 1 (word 5), lane 3 (word 9) and lane 4 (word 5) in cycle ``C``, lane 3 wins alone and the pointer moves to 4.
Lanes 1 and 4, with no other index waiting, present word 5 again in cycle ``C + 1``, where lane 4 wins and lane 1 joins its grant.

The bound of the order of service holds as stated, with ``k - 1`` counting grants whose winner is another lane.
A lane that joins a grant keeps its place in the round robin, but every winner ahead of a waiting index moves behind it, so no lane wins twice ahead of it, and the index can only be served earlier by joining.

What a joined lane sees
~~~~~~~~~~~~~~~~~~~~~~~

A lane that joins a grant sees exactly what the winner sees:

* its index leaves the issue window at the edge of the grant, and counts for the release of the half and the completion of the gather like any granted index,
* the word read at that edge is written into the lane's reorder slot at the next edge, and its result is presented from the edge after that at the earliest,
* the result is the 64-bit slot of element ``i`` of its gather, in its place in the lane's index order.

The requests of one lane never join each other, because a lane presents one request a cycle.
A lane that sends the same index twice gets two results, from two grants.

In the timing figures above, a request that meets on its bank only requests for its own word counts as meeting no other request.
For example, when all eight lanes send the same in-range index at edge ``t``, with empty windows and under the conditions of the latency figure, every lane's result is presented from edge ``t + 4``.
In the base the same case presents one lane's result a cycle, from ``t + 4`` to ``t + 11``.

Gathers without shared words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no two lanes present requests for the same bank and word in the same cycle, every grant serves its winner alone and the final revision behaves as the base, cycle for cycle, at every port.
This is the case whenever, within each gather, no in-range index value is sent by more than one lane.
One lane may send a value more than once, and out-of-range values do not count.

Source rows, watermarks and out-of-range indices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A source row keeps its priority. In a cycle in which a row writes bank ``b``, no lane is granted at ``b``, joined or not, and the pointer stays. Under a fill at full rate the reads of that half wait for the end of the fill, as in the base.
* Only the requests present in the grant cycle are joined. A lane that was blocked by a row write or lost the bank may present a younger index in the next cycle, and then it does not join a grant for the older one in that cycle.
* Coalescing changes no eligibility. The word read is the winner's, which is the word of every joined request, and each of these was presented only because it is below the watermark. A lane whose request for that word becomes eligible later is granted on a later read of the same word.
* An out-of-range index is never presented, never joins a grant and never moves a pointer. It returns zero in its place in the lane's order, as in the base.
