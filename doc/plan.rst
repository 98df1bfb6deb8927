VGU plan
========

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 SRAM banks, then send indices, and each index reads one element back to its lane, in the lane's index order.
There is one VGU in each of the 32 cores.
It is one flat block in ASAP7 at 1.1 GHz, with 16 ``fakeram7_128x64`` macros and about 50,000 planned standard cells.
It is delivered in two revisions: the base, and a final revision that adds same-word coalescing in the same outline, pins and macros.

The behaviour at the ports is specified in the VGU interface document.
This document gives the structure, the budgets that set it, the floorplan and the clocking.

The base RTL and its outline are frozen.
A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and the final revision's changes come as a patch on a copy of the frozen RTL.

Buffer and passes
-----------------

The buffer holds 2,048 elements of 64 bits in two halves of eight banks (banks 0 to 7 and 8 to 15), 128 words a bank.
An element of lane ``l`` that is the ``q``-th element written into the current half is stored in bank ``(q + l) mod 8`` of the half, at word ``q``.
All lanes write the same ``q`` in a fill cycle, so the eight writes of a row land in eight different banks.
A half holds four registers of any SEW (``q < 4 x S <= 128``).

Each half has a context: owned or free, the owning gather's number and a watermark, the number of rows written since the half was assigned.
A gather of one to four registers takes one free half, the lower one when both are free.
While its indices are read, the next gather's source fills the other half, so fill and read each run at eight elements a cycle.
An eight-register gather waits until both halves are free, takes both, and fills half 0 with registers 0 to 3, then half 1 with registers 4 to 7.

An index may read a half only when its own gather owns that half, and word ``q`` only when ``q`` is below the half's watermark.
This is how reads chain behind the fill.
A fill write has priority over reads at a bank, and a fill at full rate writes every bank of its half in every cycle, so a chained read waits for the end of the fill or for a cycle in which the lanes write below peak rate.

A half is released when its last source row has been written and every index of its gather has left the issue windows, granted or out of range.
It is not released earlier, even when all indices have left, because the rest of the source would then be written into the next gather's half.
Gathers complete in order, once their source is written and every lane has delivered its last result.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``vgu``
     - 1
     - top: ports, clock mux, reset stages, unit instances
   * - ``vgu_command``
     - 1
     - sequencer channel: packet decode, configuration register, gather table, reports
   * - ``vgu_pass_sequencer``
     - 1
     - half contexts, pass split, watermarks, release and completion
   * - ``vgu_write_queue``
     - 8
     - lane write port, two-entry queue with a registered ready
   * - ``vgu_fill``
     - 1
     - row assembly, rotator and its register, bank write requests
   * - ``vgu_lane_issue``
     - 8
     - lane index port, decode, issue window, bank request
   * - ``vgu_bank_arbiter``
     - 16
     - round-robin grant over the lanes, fill priority, SRAM address and enables
   * - ``vgu_sram``
     - 16
     - wrapper of ``fakeram7_128x64``
   * - ``vgu_read_crossbar``
     - 1
     - 16-to-8 result selection with registered one-hot selects
   * - ``vgu_reorder``
     - 8
     - per-lane reorder slots, result register and result port
   * - ``vgu_clock_gate``
     -
     - wrapper of the integrated clock gate cell
   * - ``vgu_clock_mux``
     - 1
     - scan clock mux

Internal signals between units
------------------------------

Gather numbers are 3 bits and count modulo 8.
At most four gathers are outstanding, so a number is never reused while it is live.
"``a`` has passed ``g``" means ``(a - g) mod 8`` is 1 to 4.
Every signal below is a register output unless it is marked as combinational.

Reset stages (``vgu``)
  ``reset_stage1 <= !rst_n``, ``reset_stage2 <= reset_stage1``.
  ``reset`` is ``reset_stage2`` and clears every control register synchronously.
  ``ports_closed`` is ``reset_stage1 | reset_stage2`` and forces every ready and valid output register to load 0.

Gather table (``vgu_command`` to the lanes and the pass sequencer)
  Eight entries indexed by gather number: ``gather_live[8]``, ``gather_sew[8][2]``, ``gather_regs[8][2]``, ``gather_count[8][12]``.
  ``gather_next`` is the number that the next accepted gather gets, ``gather_oldest`` the oldest live one.
  An entry becomes live at the edge at which its GATHER packet is decoded and stays live until its completion.

Completion (``vgu_pass_sequencer`` to ``vgu_command``)
  ``complete`` pulses for one cycle when ``gather_oldest`` is complete. ``vgu_command`` then clears its entry and queues its report.

Half contexts (``vgu_pass_sequencer`` to the lanes)
  For each half ``h``: ``half_owned[h]``, ``half_owner[h][3]``, ``half_watermark[h][8]`` (rows written in this half since it was assigned).
  A row writes one word in each of the eight banks of the half in the same cycle, so the eight per-bank watermarks of a half are always equal and are held as one register.

Lane pointers (lanes to ``vgu_pass_sequencer``)
  ``issue_pointer[l]``: the gather number of the lane's oldest index that has not left the issue window, or the lane's decode gather number when there is none.
  ``retire_pointer[l]``: the gather number of the lane's oldest index whose result has not been transferred, or the lane's decode gather number when there is none.
  A half is released when its last row is written and every lane's ``issue_pointer`` has passed its owner.
  The oldest gather is complete when its whole source is written and every lane's ``retire_pointer`` has passed it.

Fill (``vgu_pass_sequencer``, ``vgu_write_queue``, ``vgu_fill``)
  The sequencer gives ``fill_active``, ``fill_half`` and ``fill_word[7]``; ``vgu_fill`` returns ``fill_pop`` (combinational) when all eight queue heads are valid and ``fill_active`` is high.
  The popped row is rotated so that lane ``l``'s element goes to bank ``(fill_word + l) mod 8`` of the half, and registered with its half and word.
  From that register, ``bank_write[16]``, ``bank_write_word[7]`` and ``bank_write_data[8][64]`` (by bank within the half) go to the arbiters, and ``row_written`` to the sequencer, which raises the half's watermark at the edge at which the SRAMs write the row.

Requests and grants (lanes, arbiters, crossbar)
  Each lane presents ``request_bank[l][16]`` (one-hot, all zero without a request) and ``request_word[l][7]`` from registers.
  Arbiter ``b`` grants one lane (``grant[b][8]``, combinational) by round-robin, or none while ``bank_write[b]`` is high.
  The grant drives the SRAM's chip enable and address in the same cycle, and the lane's ``lane_grant[l]`` (the OR over the banks) returns to its window in the same cycle.
  This is the grant loop. It is one cycle by design.
  At the end of that cycle the lane registers the one-hot bank and the reorder slot of the granted index for the crossbar.

Read data (crossbar to reorder)
  In the next cycle the crossbar ANDs each lane's registered one-hot select with the sixteen SRAM outputs, ORs them, and the reorder buffer writes the word into the registered slot.

Index pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - I
     - ``t``
     - index transferred into the port register
   * - D
     - ``t + 1``
     - decoded, tagged with its gather number, written into the window with its eligibility, reorder slot allocated
   * - G
     - ``t + 2``
     - requested and granted; SRAM address and enable latched
   * - M
     - ``t + 3``
     - SRAM read, crossbar, written into the reorder slot
   * - R
     - ``t + 4``
     - the oldest slot, once complete, moved into the result register

Budgets
-------

Latency
~~~~~~~

The index pipeline above presents a result four edges after its index is transferred, so the first edge at which it can be transferred is the fifth.
The requirement allows six cycles.
The read crossbar between the macros and the result registers has no register of its own, and none may be added, because a sixth stage would use the last cycle of the allowance.

Reorder depth
~~~~~~~~~~~~~

A reorder slot is committed when its index is transferred and is free again when its result moves into the result register, four edges later.
``lane_index_ready`` is a register, so it can only count frees that happen at the next edge.
Four slots are therefore the least that let a lane accept an index in every cycle, and a depth of 2 gives two grants every three cycles (83 cycles for the 256-element gather).
The customer accepts depths from 2 to 8.
The sustained rate under bank collisions rises with the depth, because a lane whose oldest request lost can present a younger one.

The depth is set by the first synthesis count, to come nearest the planned 50,000 cells.
The flow's synthesis (all cells of the netlist, the 16 macros included) gave:

.. list-table::
   :header-rows: 1

   * - ``REORDER_DEPTH``
     - cells
     - cell area (um2, macros included)
   * - 4
     - 40,345
     - 10,780
   * - 6
     - 47,249
     - 11,844
   * - 8
     - 54,500
     - 12,874

We use ``REORDER_DEPTH = 6``.
Clock tree buffers and SRAM hold repair will add a few thousand cells after placement, so the block ends somewhat above the plan rather than below it.

The 256-element gather
~~~~~~~~~~~~~~~~~~~~~~

At SEW 8 with one register, each lane writes 32 elements and sends 32 indices.
With the first write transferred at edge 0, rows are written into the SRAMs at edges 2 to 33 (write queue, then the rotator register).
The fill occupies every bank of the half until then, so the first reads are granted in the cycle after edge 33.
Each lane then has four indices waiting in its window and is granted one a cycle, apart from one cycle of refill after the first four, so its 32 grants end about 33 cycles later.
The last result is presented four edges after the last index and transferred near edge 70, which leaves about 10 cycles of the 80 allowed.

Grant loop
~~~~~~~~~~

The bank grant must reach the SRAM address pins and return to the requesting lane's window in the same cycle, so that the window can present its next index.
The loop is one cycle by design and spans the macro array (lane 0's window to bank 7 and back is about 180 um each way).
To keep it short, each window entry's eligibility (its gather owns the half and its word is below the watermark) is computed a cycle ahead from registered copies of the half contexts.
The arbiter then only masks its requests with the fill, rotates them and picks one, and the window chooses between two precomputed next requests with the grant.

At SS the cycle is 909 ps, less 27 ps of setup uncertainty and 5% derates.
The final revision adds a word comparison and an 8-term AND-OR after the winner, about 110 ps at SS in LVT, so the base must close the loop with at least 120 ps of setup slack at SS after placement.
Cells on the loop may use SLVT.

Read path
~~~~~~~~~

The SRAM's read data is valid 218 ps after the clock in its typical view, 240 ps with the 10% derate that a typical-only view gets.
That leaves about 500 ps for the crossbar's wires, a 16-input AND-OR and setup at the reorder slot.
Every SRAM figure here rests on the typical view and is an estimate.

SRAM inputs
~~~~~~~~~~~

Every SRAM input has a 50 ps hold requirement at every corner.
The write data comes straight from the rotator register, so hold repair adds about five delay cells on each of those pins, and the pin channels are sized for them.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.8:1 with its long edge north, fixed at RTL freeze for 46% utilization with the final revision.
It is derived from the base's placed cell area ``A``, about 8% more logic for the final revision, and 16 macros of 16.72 x 21.6 um (5,778 um2 together):

``core area = (1.08 x A + 5,778 um2) / 0.46``

With the planned 6,500 um2 of cells this gives 27,800 um2, a core of about 224 x 124 um, and a base utilization near 43%.

The outline was fixed at RTL freeze as the one that runs r08 to r11 were built in.
It was derived from 6,340 um2 of synthesized cells (r08's synthesis, whose RTL was later rewritten without a change of function; the frozen RTL synthesizes to 6,329 um2) and 571 um2 more for the scan flops:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 237.168 x 131.760 um (1.800:1), origin at the southwest corner
   * - core
     - 232.848 x 127.440 um at (2.160, 2.160) um, 29,674 um2
   * - base cells, estimated from synthesis with scan
     - 6,911 um2, 43.2% with the SRAMs and taps
   * - final revision, base plus 8%
     - 7,463 um2, 45.0% with the SRAMs and taps

The core height is rounded up to whole rows of 2.16 um, so the final revision lands just under 46%.
Hold buffers and the clock tree come on top of these figures after placement (see the run records).

Macro array
~~~~~~~~~~~

* The 16 SRAMs form a 2 x 8 array flush with the south and east core edges. The rest of the width, about 39 um, is the west strip.
* Column ``c`` holds bank ``c`` (half 0) in the north row and bank ``c + 8`` (half 1) below it.
* Columns pair up with their pins facing a shared channel of about 12 um (the west column mirrored, the east column unmirrored). The four 2 x 2 blocks abut on their pinless edges, so the array is 8 x 16.72 + 4 x 12 = 181.8 um wide and 43.2 um high.
* The array is not set 8 um in from the east edge, as a first sketch had it, because rows under 14 um beside a macro get no well taps.
* The channels hold the address and write registers, hold buffers and the arbiters' outputs.
* The crossbar and rotator wires cross the array on M5 to M7. The SRAMs block M1 to M4 only.

Logic
~~~~~

* The 16 arbiters and the eight issue windows sit in a band just above the array, so the grant loop runs mostly sideways.
* The reorder buffers and port registers of lane ``l`` sit above that band, under lane ``l``'s pins.
* The command decoder, pass sequencer and reset registers sit in the west strip, beside their pins.

Pins
~~~~

* North edge: the lane ports, lane 0 at the west end to lane 7 at the east end, each lane's pins grouped together.
* West edge: ``seq_valid``, ``seq_data``, ``seq_ready``, ``seq_done_valid``, ``seq_done_data`` and ``rst_n``.
* South edge, west end: ``clk`` at the southwest corner, then ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

Signals use M1 to M7.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``clk``
     - ``clk``
     - 909 ps (1.1 GHz)
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - shift

The two clocks never run in the same mode, so the block has no functional clock crossing.
The clock mux (``vgu_clock_mux``) selects ``scan_clk`` while ``scan_mode`` is high.
Clock gates (``vgu_clock_gate``, an integrated clock gate with its test enable on ``scan_en``) gate the write queues, the reorder slots, the configuration register and the rotator register.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, where the core's clock spine ends.
Insertion delay must stay at or below 350 ps and skew at or below 80 ps at every corner, to balance with the lanes and the sequencer.
The farthest sinks are about 340 um of wire from the pin.
An LVT tree would come to about 360 to 380 ps at SS, so the plan is:

* a trunk on M6 and M7 with a double-width rule from the mux to the centre of the logic above the array, at most 80 ps,
* an H-tree of strong buffers feeding local trees of three levels,
* the SRAM clock pins on the register tree, not on a macro tree of their own,
* clock buffers and gates swapped to SLVT after the tree is built, flops left in LVT (7,000 SLVT flops would use most of the 25% SLVT share),
* the builder's chain of delay buffers above the ungated registers shortened, one buffer at a time, until their mean arrival at SS is within half a buffer (7 ps) of the gated registers' mean, because the builder's own delay model overestimates the gated branches,
* each SRAM clock buffer placed in its channel halfway between the SRAM's clock pin and its tap on the register tree.

Registers on port paths must lie within about 45 ps of the mean clock arrival, because the port budgets count from it.

Reset
~~~~~

``rst_n`` is synchronous and active low.
It is registered at the west edge (``reset_stage1``) and passes a second register (``reset_stage2``), whose output clears every control register.
Every ready and valid output register loads 0 while either stage is asserted, so the ports close one edge before the logic is reset and open one edge after it leaves reset.
One clock cycle of ``rst_n`` low is enough to clear every control register from any state, because every such register has a synchronous reset and every clock gate in front of a register with a reset is enabled by the reset.
That is the minimum reset length.
Shift mode needs a reset before functional use.

Scan
~~~~

Scan is full mux-D scan with 16 chains balanced within one flop, stitched by placement.
The SRAMs are not scanned.
Modes are func (``scan_mode`` and ``scan_en`` low) and shift (both high, ``rst_n`` held high).

Each scan input is driven straight from the previous flop of its chain, so its hold slack is the flop's clock-to-output less the skew between the two flops.
After the tree, hold is repaired with a 20 ps margin on functional paths and a 5 ps margin on scan inputs.
A 20 ps margin on the scan inputs took a buffer on nearly every one of them (7,800 in r09), where a 5 ps margin took about 2,900 (r10).

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and block supply pins on M8 and M9, which the core's grid feeds from above.
M6 and M8 both run horizontally in ASAP7, so sparse M7 straps (0.544 um wide at a 21.6 um pitch) join them.
The SRAMs' supply pins on M4 join the M5 straps.
Static IR drop must stay within 3% of the supply on each rail, analysed with 3 mW in each SRAM.
SLVT cells must stay at or below 25% of the cells.

Final revision
--------------

Same-word coalescing grants, in one cycle, every lane whose request names the word of the winning lane, and the bank's data goes to all of them.
The read crossbar keeps its datapath, because each lane's select already follows its own grant.
About 8% more logic is added, in the arbiters and their lane masks.
The final revision is built from a patch on a copy of the frozen base RTL, in the base outline with identical pins, macros and grid, and it has its own sign-off configuration with the same limits.
