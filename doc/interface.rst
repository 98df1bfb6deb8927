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
``seq_ready`` is low in the cycle after each accepted packet, while four gathers are outstanding, and while a rejection is waiting to be reported, whatever the next packet is.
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
     - one is served a cycle, round-robin over the lanes; which one is free, results stay in index order at each lane
   * - a source row and reads on one bank
     - the row is written first; the reads wait
   * - two lanes on one word
     - both get the word's data; the order of service is free
   * - a read of an element whose row is not written yet
     - it waits until the row is written, and never returns older data
   * - an index of a later gather on a half still owned by an earlier one
     - it waits until its own gather owns the half and its row is written
   * - a half being released and filled again
     - the half is released only when its gather's last source row is written and every index of that gather has been served or found out of range; the next source goes into it only then
   * - an out-of-range index
     - it returns zero without a buffer read, in its place in the lane's order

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

* Latency: an index transferred at edge ``t`` whose element is already written, and which meets no other request on its bank, gives a result that is presented from edge ``t + 4`` and can be transferred at edge ``t + 5`` at the earliest. No result, an out-of-range one included, is presented earlier than that.
* Peak rate: eight source elements are accepted and eight results delivered in every cycle, once gathers overlap (the source of one is written while another is read).
* A gather of 256 elements (SEW 8, R = 1, ``C`` = 256) with conflict-free indices delivers its last result within 80 cycles of its first source write, when the lanes write, send indices and take results at full rate.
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
