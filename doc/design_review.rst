Design review
=============

The plan was reviewed before the RTL was written, by reading it against the requirements and working concrete cases through it.
Each row below is a fault that was shown with a failing case, the fix that the plan now carries, and the test or run that covers it.
No requirement was eased.
A second reading of the plan added three cases (S1 to S3), handled in the same way.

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
