Design review
=============

The plan was reviewed before the RTL was written, by reading it against the requirements and working concrete cases through it.
Each row below is a fault that was shown with a failing case, the fix that the plan now carries, and the test or run that covers it.
No requirement was eased.
A second reading of the plan added three cases (S1 to S3), handled in the same way.
A review of the final revision's part of the plan added five more (F1 to F5).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With ``lane_result_ready`` registered, the unit learns of a transfer one edge late and either repeats a result or drops valid after every transfer, so a lane gets one result every two cycles and the 256-element gather ends near cycle 99.
     - high
     - ``lane_result_ready`` is the one input that also drives a load enable: the result register and the reorder pop.
     - bench ``workload`` (``gather256_cycles``), bench ``backpressure`` (random ready, no result lost or repeated)
   * - R2
     - A lane stalled by result back-pressure keeps a half owned by gather G0 while another lane runs ahead and reads that half for G2, getting G0's data. The same happens when a configuration change re-decodes earlier indices.
     - high
     - Every gather carries its own configuration and number; each half holds its owner's number and watermark; an index is eligible only on a half that its own gather owns, below the watermark.
     - bench ``backpressure`` (lane skew), bench ``eight`` (reversed eight-register gather after another gather, mixed SEW back to back), message model
   * - R3
     - An out-of-range index reads no bank, so its half is never released and the unit hangs.
     - high
     - An out-of-range index leaves the window at once with a zero result and counts toward release and completion.
     - bench ``range`` (a gather with every index out of range, then more gathers)
   * - R4
     - At a reorder depth of 2 a lane gets two grants every three cycles and the 256-element gather takes 83 cycles.
     - high
     - ``REORDER_DEPTH`` is at least 4; the first synthesis count sets it between 4 and 8.
     - first synthesis count in the run records, bench ``workload`` at the chosen depth
   * - R5
     - A write accepted at the edge where the second reset stage acts is taken and cleared at the same time.
     - medium
     - Every ready and valid output register is held low while either reset stage is asserted.
     - bench ``reset`` (reset in each cycle of write, index and result transfers, one-cycle pulse, access in the first allowed cycle)
   * - R6
     - A 40 um west strip and a 190 um array do not fit a 225 um outline.
     - medium
     - The array is 8 x 16.72 + 4 x 12 = 181.8 um wide with abutted 2 x 2 blocks, beside a west strip of about 35 um.
     - floorplan check in CI
   * - R7
     - A fill at full rate writes every bank of its half in every cycle and wins, so a chained read waits for the whole fill.
     - medium
     - The service bound counts from the end of the bank's fill, and the 80-cycle budget is derived with it in the plan.
     - bench ``workload`` (``gather256_cycles``), bench ``chain`` (reads granted during a throttled fill)
   * - R8
     - A lane that writes only after its index is accepted, with reversed indices, deadlocks the fill.
     - medium
     - The interface states the lane rule: no write waits for an index or result acceptance, and no result acceptance waits for a write.
     - message model (deadlock under the rule, and the rule broken), bench ``stalls``
   * - R9
     - The grant loop at SS in LVT leaves 124 ps, too little for a watermark compare and for the final revision's coalescing.
     - high
     - Eligibility is computed in the window a cycle ahead from registered copies; the base keeps at least 120 ps of loop slack at SS after placement; loop cells may use SLVT.
     - placed timing at SS with the loop's slack in the run records, again for the final revision
   * - R10
     - An LVT clock tree from the southwest corner comes to 360 to 380 ps of insertion delay at SS.
     - high
     - SLVT clock buffers and gates, a trunk of at most 80 ps, three local levels, flops in LVT.
     - own insertion and skew measurement at every corner after the clock tree
   * - R11
     - The cell ceiling of twice the plan lets a netlist well above the plan pass.
     - medium
     - No change: the ceiling allows for synthesis settings, and the first synthesis count is reported against the planned 50,000.
     - first synthesis count in the run records
   * - S1
     - A gather whose indices are all out of range leaves the issue windows within about 45 cycles while 80 of its 128 source rows are still to come; releasing its half then stores those rows as the next gather's source.
     - high
     - A half is released only when its last source row is written and every index of its gather has left the windows. Departures are tracked by gather number, so those before the half is assigned count too.
     - bench ``range`` (gather A all out of range with slow writes, then gather B checked), message model (early release variant)
   * - S2
     - The number of indices that each lane sends for a gather was not defined, so the core and the unit could split an index count of 100 differently and tag indices with the wrong gather.
     - high
     - The index count is the gather's total, and each lane's share and order follow the destination slices by a stated formula.
     - bench ``packets`` (index count 100 at SEW 8, shares 32, 32, 32, 4, 0, 0, 0, 0, then another gather)
   * - S3
     - A peak figure taken from one cycle reads 16 on a design that never overlaps fill and read.
     - medium
     - ``peak_elements_per_cycle`` is the average over at least 64 consecutive cycles in the middle of overlapped four-register conflict-free gathers.
     - bench ``workload``
   * - F1
     - The pair match path (candidate keys, 11-bit compare, ``pair_match``) was budgeted at 887 of 909 ps without derates. The 5% derate on the added wire and logic (about 8 ps) and on the clock branches below their split (about 27 ps) puts it at about -13 ps, and a bank number encoded from the one-hot ``won_bank`` or ``lost_bank`` adds two levels (about -60 ps).
     - medium
     - The path is budgeted with the derates, and the keys must arrive within 650 ps of the clock. Each window entry's bank number (``entry_upper``, ``entry_bank``) is selected in parallel with the one-hot bank, and the reset clear is one more input of the comparator's AND tree, so neither adds a level.
     - the final revision's routed sign-off run (``signoff/vgu_final.toml``, ``slack`` at SS on the paths into ``pair_match``), and the assertion in ``vgu`` that ``same_request`` equals the compare of the request registers, in every bench run on the final RTL
   * - F2
     - The grant loop estimate left out the derates. With them the final revision keeps about 12.5 ps, not the 40 ps allowed, and the base's own estimate comes to about 96.5 ps against its 120 ps target.
     - medium
     - The loop is budgeted with the derates (84 ps for the AND-OR, 36 ps left to the final revision). The base's target stays at 120 ps routed at SS. The request registers of all lanes and ``lane_granted`` are clocked from one branch of the tree that splits close to the sinks.
     - grant loop slack at SS in the base's next routed run (target 120 ps) and in the final revision's routed sign-off run (``slack``), both entered in the grant loop record
   * - F3
     - The interface said that same-word requests that do not share a grant are each served on their own, which is false for requests presented again. At bank ``b`` with the pointer at 2, lanes 1 (word 5), 3 (word 9) and 4 (word 5) request in cycle ``C`` and lane 3 wins. In ``C + 1`` lanes 1 and 4 present word 5 again, lane 4 wins and lane 1 joins.
     - medium
     - The interface states the rule for each cycle: two requests for one word share a grant in every cycle in which both are present and one of them wins, and in no other cycle. This case is its example.
     - bench ``+test=coalesce_pair +coalescing``, whose run of the interface's example at pointer 2 contains this case
   * - F4
     - The basis of the 46% outline target was not defined, and the plan's figures disagreed. With synthesized cells, scan flops, SRAMs and taps the base is at 43.2% and the final revision at 45.0%. Routed, the base is at 46.6% (r10) and the final revision is estimated at 48.3%. The plan said that the final revision lands just under 46%.
     - medium
     - The outline's utilization is defined on synthesized cells with scan, SRAMs and taps, where the final revision was planned at 45.0%. The routed figure is given as an expected one.
     - the flow's synthesis of the final RTL (6,901 um2 without scan, about 45.1% with it, in the plan's Area table) and the areas of the final revision's routed sign-off run (``placement``)
   * - F5
     - (a) The plan gave two figures for the coalescing reserve, 110 ps and 120 ps. (b) Each winner bit gains seven loads (about 10 ps), which also slow the SRAM address and enable paths. (c) ``pair_match`` exists only for ``w < l``, but the grant rule reads ``same_request[w][l]`` with ``w > l``. (d) The grant AND-OR was given as a lane OR grown from 16 to 64 inputs, not in the form that the arbiter builds. (e) r10's launching clock at 389 ps is over the 350 ps insertion limit.
     - low
     - (a) One reserve, the 120 ps target. (b) Stated, and the AND-OR branch is left unbuffered to keep a buffer off the loop. (c) For ``w > l``, ``same_request[w][l]`` is ``pair_match[l][w]`` picked with the two grant bits swapped, so the matrix is symmetric. (d) ``grant[b][l] = winner[b][l] | OR over w of (winner[b][w] & same_request[w][l])`` for the 16 x 8 grant bits, with the lane OR over the banks unchanged. (e) Noted. The final revision relies on the base's rebalanced tree.
     - (b) the final revision's routed sign-off run (``slack`` at SS on the SRAM address and chip enable pins), (c) the ``same_request`` assertion, which compares all 28 pairs in both orders, in bench ``+test=coalesce_pair +coalescing``, (e) the clock check of the final revision at every corner (insertion delay at most 350 ps)

Mutants left alive
------------------

The sign-off mutation run leaves mutant 101 alive: the load condition of ``reject_tag`` in ``vgu_command`` (``if (reject)``) stuck at 1.
``reject_tag`` then copies ``packet_tag`` at every edge, and ``packet_tag`` copies ``seq_data[23:16]`` at every edge at which ``seq_ready`` was high.
We add no test for it, because no report can differ:

* A rejected packet transferred at edge ``T`` is decoded in the next cycle, so both designs load its tag into ``reject_tag`` at ``T + 1``, and ``reject_pending`` rises.
* Let ``R`` be the edge that loads the rejection report, the first edge after ``T + 1`` that ends a cycle without a completion. ``reject_pending_next`` is high in the cycles that begin at edges ``T`` to ``R - 2``: ``reject`` in the first, then ``reject_pending`` together with the completion that holds the report back.
* ``seq_ready`` is low in the cycle after a transfer and in the cycle after each of those, so it is low in the cycles that begin at ``T`` to ``R - 1``. ``packet_tag`` does not load at edges ``T + 1`` to ``R``, and the mutant's ``reject_tag`` keeps the rejected tag with it.
* The report loaded at ``R`` therefore carries the same tag and status in both designs. A completion report takes its tag from the gather table and does not read ``reject_tag``.

Only ``seq_done_data`` while ``seq_done_valid`` is low differs: the unit as built holds the last rejection there, and the mutant the tag field of the last packet decoded.
The interface defines ``seq_done_data`` only as the report presented with ``seq_done_valid``, so a test could kill the mutant only by fixing a value that a sequencer never reads.
The proof in the mutation run compares ``seq_done_data`` in every cycle and so cannot close it.
