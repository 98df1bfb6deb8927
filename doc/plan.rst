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

A reorder slot is taken when its index is decoded, at the edge after the index is transferred, and is free again when its result moves into the result register, three edges after the decode.
The decode is a register, so a slot that frees at an edge serves only the decode of the edge after.
Four slots are therefore the least that let a lane decode an index in every cycle.
A depth of 3 gives three grants every four cycles and a depth of 2 one grant every two cycles (82 and 102 cycles for the 256-element gather; the depth trial in the runs).
``lane_index_ready`` stays high while the index register is empty, whatever the window holds, so a lane holds up to ``REORDER_DEPTH + 1`` accepted indices without a result presented (seven at depth 6), as the interface's bound counts.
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

At SS the cycle is 909 ps, less 27 ps of setup uncertainty.
The timing constraints derate every cell and net by 5% (1.05 late, 0.95 early), on the clock paths too, so every figure of this budget is taken with the derates.
The final revision adds an AND-OR after the winner, 80 ps at SS without derate and 84 ps with it (see Final revision).
The base's target is 120 ps of setup slack on the loop at SS on the routed layout, as the timing reports read it with the derates.
This is the one reserve for coalescing, and it leaves the final revision 36 ps for its own placement and routing.
Cells on the loop may use SLVT.

The first estimate of the loop (124 ps of slack at SS in LVT) left out the derates.
With them it comes to about 96.5 ps, 23.5 ps short of the target, and the final revision built on it would keep about 12.5 ps, not 40 ps.
The target stays at 120 ps.
The missing 23.5 ps has to come from SLVT and sizing on the loop and from the clock relation below.

A loop path starts at one lane's request register and ends at the request registers of another lane, and in the final revision also at ``lane_granted``.
The derates act on the two registers' clock paths below the last buffer that they share, late on the launch side and early on the capture side, so every 100 ps of clock path below that split costs about 10 ps of slack.
The request registers of all eight lanes and ``lane_granted`` must therefore be clocked from one branch of the tree that splits close to the sinks.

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
Utilization here is the synthesized cell area with the scan flops, plus the SRAMs and the well taps, over the core area.
It is derived from the base's cell area ``A`` on that basis, about 8% more logic for the final revision, and 16 macros of 16.72 x 21.6 um (5,778 um2 together):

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

The core height is rounded up to whole rows of 2.16 um.
The final revision was thus planned under the 46% target, and its first synthesis is given under Area in Final revision.
Hold buffers and the clock tree come on top of these figures after placement (see the run records).
Routed, the base is at 46.6% (r10, 8,035 um2 of cells), and the final revision is expected at about 48.3% with the planned 8%.
The routed figures are not the outline's basis, and the final revision's is an expected figure.

Macro array
~~~~~~~~~~~

* The 16 SRAMs form a 2 x 8 array flush with the south and east core edges. The rest of the width, about 39 um, is the west strip.
* Column ``c`` holds bank ``c`` (half 0) in the north row and bank ``c + 8`` (half 1) below it.
* Columns pair up with their pins facing a shared channel of about 12 um (the west column mirrored, the east column unmirrored). The four 2 x 2 blocks abut on their pinless edges, so the array is 8 x 16.72 + 4 x 12 = 181.8 um wide.
* The two rows stand 4.32 um apart (two SRAM pin pitches), so the array is 47.52 um high. Abutted, as up to r11, the south row's first read data pin lay 0.048 um from the north row's edge and broke M4 spacing at every south SRAM (8 markers in r10). The 2 um halos of both rows cover the gap, so no cell row is left in it.
* The array is not set 8 um in from the east edge, as a first sketch had it, because rows under 14 um beside a macro get no well taps.
* The channels hold the address and write registers, hold buffers and the arbiters' outputs.
* The crossbar and rotator wires cross the array on M5 to M7. The SRAMs block M1 to M4 only.

Macro and pin placement are final once the first routed run with the row gap is clean at the SRAM pins, because the final revision keeps them. r12 routed with no violation, so they are final from r12 on.
The final revision starts from the base's floorplan database, so every macro place and orientation, every pin and the grid are taken from it, not made again.

Logic
~~~~~

The first plan put the 16 arbiters and the eight issue windows in one band just above the array, and each lane's reorder buffer and port registers above that band, under the lane's pins.
The placements of r04 to r10 do not follow it: the issue windows spread over the upper two thirds of the core, and the reorder buffers sit down by the array, next to the crossbar outputs that feed them.
The one region guide that was tried (r05, over the west strip) failed legalization for a reason that a guide for the windows would share: the global placer put 31 cells that were not in the region's group (port buffers of the west pins, the clock mux, wire buffers) inside it, farther than the legalizer's 500-site reach from its edge.
We keep the timing-driven placement and change the plan, for these reasons from the paths:

* The grant loop's routed paths (r10) lose their slack in the request register's drive and in clock skew between lanes, not in the distance from a window to its arbiter. A window placed in a band above the array would lengthen the lanes' index paths from the north pins by the same distance.
* The read path, SRAM to crossbar to reorder slot, is the other long path (about 500 ps of budget). The placer puts the reorder buffers next to the crossbar, which shortens it.
* The port budgets count from the mean clock arrival, so a port register may sit away from its pin as long as its clock arrives near the mean.

The command decoder, pass sequencer and reset registers sit in the west strip, beside their pins.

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
Insertion delay must stay at or below 350 ps and skew at or below 80 ps at every corner and in both modes, to balance with the lanes and the sequencer.
Routing has added up to 30 ps to the tree database's figures, so we build to about 320 ps and 60 ps at SS on the tree database.
The tree is designed, and the tree builder only makes the local trees at its ends:

* The clock mux drives a trunk of three BUFx16f on the straight line to the centre of the logic above the array, about 200 um, with double spacing on M4 to M7 at the default width (doubled widths break the kit's M4.W.3 and M5.W.3 rules, as r13 showed).
* At the trunk's end one buffer goes to the centre of each half of the logic, and from there a fishbone goes to eight taps.
  The 16 taps sit at the centres of regions a quarter of the core wide and a quarter of the logic high (58 by 21 um), so the arms of a half differ by the row pitch only.
* Each tap drives one branch cell for every clock gate that has registers in its region, and one BUFx12f for every strip of at most 64 ungated registers.
  The buffer stands in for a gate's delay, so that gated and ungated registers pass the same stages below the tap.
* A gate whose registers lie in several regions is cloned at each tap that has 8 or more of them, and a group of more than 64 registers is split into strips with a clone each.
  The clones share the gate's ``ENA`` and ``SE`` nets.
  The fill row gate becomes 11 gates, and 198 gates hang on the taps in all, 60 of them clones.
* A branch cell is placed 30% of the way from its tap towards its registers, and it is held in place while the tree builder makes a root buffer and one level of leaf buffers below it.
* The root buffer of each branch is then resized (BUFx4 to BUFx16f), and a late gate is upsized up to ICGx5, until the mean arrival of every branch at SS is within 6 ps of the median.
* The SRAMs have a tree of their own from the trunk's end: one buffer above the middle of the array, one over each pair of pin channels, one in each channel, and one BUFx4f beside each clock pin.
  It has one stage fewer than the register tree, so the SRAMs are clocked ahead of the registers that feed them, which their 50 ps input hold needs.
* All clock cells are SLVT, and flops stay LVT (7,000 SLVT flops would use most of the 25% SLVT share).

Budget at SS, func mode, on the path to the latest register:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
     - arrival (ps)
   * - port and clock mux
     - port driver, AO22x2
     - 25
     - 25
   * - trunk
     - 3 BUFx16f over about 200 um
     - 118
     - 143
   * - distribution
     - half buffer and tap buffer (BUFx16f), fishbone wire
     - 101
     - 244
   * - clock gate
     - tap wire and gate (ICGx5 after the balance)
     - 42
     - 286
   * - leaf
     - root buffer and leaf buffer from the builder
     - 44
     - 330
   * - wire
     - leaf buffer to the register
     - 2
     - 332

The ungated branches pass a BUFx12f in place of the gate and arrive within the same balance band.

The skew at SS is the latest register less the earliest SRAM:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - earliest SRAM (bank 8, 281.6 ps) to the register median (316.1 ps)
     - 34.5
   * - register median to the latest branch mean (331.0 ps)
     - 14.9
   * - latest branch mean to its latest register
     - 0.9
   * - skew
     - 50.3

The branch means span 301.8 to 331.0 ps after the balance.
The latest register is 12 ps over the 320 ps target, so the routed tree may come close to the limit.
The SRAMs are clocked 26 to 36 ps ahead of the mean of the registers that feed them (318 ps).
The grant loop's request registers and the ungated lane issue registers lie within 23 ps of each other (302.0 to 324.7 ps), and lane 3's request registers are 4.4 ps later than lane 6's on average.

The clock mux is one AO22x2, ``(clk & !scan_mode) | (scan_clk & scan_mode)``, which the tree step puts in place of the AND2 and AO21 that synthesis makes for ``scan_mode ? scan_clk : clk``.
With the AND2, ``scan_clk`` reached the mux output 13 ps after ``clk`` (r13: 351.1 ps of insertion in shift mode against 337.8 ps in func mode); through the AO22 both clocks pass one stage.
At the typical and fast corners the tree scales down with the cells.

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

Scan is full mux-D scan with 16 chains balanced within one flop.
The chains are first stitched by placement, after global placement, and stitched again once the clock tree is built, so that the flops of one clock net follow each other in a chain.
Every scan port has a buffer of its own beside its pin.
The SRAMs are not scanned.
Modes are func (``scan_mode`` and ``scan_en`` low) and shift (both high, ``rst_n`` held high).

Each scan input is driven straight from the previous flop of its chain, so its hold slack is the flop's clock-to-output less the skew between the two flops.
After the tree, hold is repaired with a 20 ps margin on functional paths and a 5 ps margin on scan inputs.
A 20 ps margin on the scan inputs took a buffer on nearly every one of them (7,800 in r09), where a 5 ps margin took about 2,900 (r10).

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and block supply pins on M8 and M9, which the core's grid feeds from above.
M6 and M8 both run horizontally in ASAP7, so sparse M7 straps (0.544 um wide at a 21.6 um pitch) join them.
M8 runs at the M6 pitch of 5.4 um (1.6 um wide), so that every bump on an M9 strap lies within about 2 um of an M8 strap of its own net.
Over each SRAM the grid is denser: M5 straps at 2.7 um take the SRAM's M4 supply pins, and M7 straps at 5.4 um stacked on them carry the bank's current from M6 up to M8.

We traced r10's drop (10.9% on VDD at bank 12) from the bump cluster above bank 12 down to the SRAM pins with the sign-off tool's per-segment currents.
73% of it was on M9: with M8 straps 21.6 um apart only one of the three bump points of a cluster reached an M8 strap, and the current then ran 20 um along the 1.6 um M9 strap (0.4 ohm a square) to the M8 strap over the south row.
Most of the rest was on the 0.288 um M6 straps and single V5 cuts over the bank.
On r10's layout with the new grid drawn over it, the sign-off IR check read 2.73% on VDD and 2.67% on VSS.
The bump model (43.2 um by 43.9 um, three points on an M9 strap for each bump) is the chip's and was not changed.
Static IR drop must stay within 3% of the supply on each rail, analysed with 3 mW in each SRAM.
SLVT cells must stay at or below 25% of the cells.

Final revision
--------------

The final revision adds same-word coalescing.
Every lane whose request names the bank and word of the winning lane is granted in the same cycle, and the bank's one read goes to all of them.
Its behaviour at the ports and request registers is specified in the final revision section of the VGU interface document.
It is built from a patch on a copy of the frozen base RTL, in the base outline, with the base's macro and pin placement, power grid and clock structure, and it has its own sign-off configuration with the same limits.
The patch changes ``vgu_lane_issue``, ``vgu_bank_arbiter`` and ``vgu`` and adds one module, ``vgu_request_match``.
The read crossbar and the reorder buffers are not changed.

Comparison a cycle ahead
~~~~~~~~~~~~~~~~~~~~~~~~

The base was planned to keep 120 ps of the grant loop for coalescing (see Grant loop under Budgets).
The routed base has no such reserve, since its loop is at -30.5 ps at SS (r10).
We therefore take the comparison off the loop and make it a cycle ahead, as the eligibility is.

Each window prepares both of its possible next requests before the grant arrives (``won_bank``, ``won_word`` and ``lost_bank``, ``lost_word``), and the grant only selects one of them into the request registers.
We compare these candidates between lanes in the same cycle, register the result for each combination of the two lanes' grants, and let the registered grants pick one at the start of the next cycle:

* Each lane gives ``vgu_request_match`` two keys, ``won_key`` and ``lost_key``. A key is a valid bit, the bank number (half and bank, 4 bits) and the word (7 bits), taken from the same choices as ``won_bank`` and ``won_word``. The keys are taken ahead of the reset clear of the choices, so that the reset fan-out stays off the comparators. The word select is shared: ``won_word`` is the key's word with the reset clear after the select.
* Every window entry already holds its bank number in registers (``entry_upper`` and ``entry_bank``). The key's bank number is selected from them by the same choice that selects the one-hot ``won_bank``, in parallel with it. Encoding it from the one-hot bank would add two levels (about 60 ps) to the pair match path.
* For each of the 28 pairs of lanes ``w < l``, four comparators match won against won, won against lost, lost against won and lost against lost. A match needs both keys valid, all 11 bits equal and reset low. The four results are registered in ``pair_match``. The reset clear is one more input of the comparator's AND tree (14 inputs, still two levels of four-input gates) and adds no level.
* ``lane_granted`` registers each lane's ``lane_grant``, at the same edge as the request registers that the grant selects.
* In the next cycle ``same_request[w][l]`` for ``w < l`` is the entry of ``pair_match[w][l]`` that ``lane_granted[w]`` and ``lane_granted[l]`` pick. For ``w > l`` it is ``same_request[l][w]``, the entry of ``pair_match[l][w]`` picked by the same two grant bits in swapped order (``lane_granted[l]`` first), so the 28 nets serve both orders. ``same_request`` is symmetric and zero on the diagonal.
* Arbiter ``b`` keeps the base's winner, pointer and SRAM drive. Only its grant output changes: lane ``l`` is granted when it is the winner, or when some other lane ``w`` is the winner and ``same_request[w][l]`` is high.

One matrix serves all 16 banks.
A lane requests one bank at a time and the match includes the bank, so the row of a bank's winner in the matrix is that bank's lane mask, and no mask is stored per bank.

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - kind
     - content
   * - ``pair_match``
     - 28 x 4
     - register, cleared by reset
     - the four candidate matches of each lane pair
   * - ``lane_granted``
     - 8
     - register, cleared by reset
     - ``lane_grant`` of the cycle before
   * - ``same_request``
     - 28
     - combinational, from registers
     - the two lanes' requests are valid and name the same bank and word
   * - ``grant[b]``
     - 16 x 8
     - combinational, in the loop
     - the lanes granted at bank ``b``, the bank's lane mask

``same_request[w][l]`` must equal the comparison of the registered requests (``request_valid``, ``request_bank`` and ``request_word`` of both lanes) in every cycle, reset included.
An assertion in ``vgu`` checks this at every edge from the first reset on, and the final revision's testbench checks ``grant[b]`` against the rule of the interface document, so that a wrong pick of ``pair_match`` is caught at the registers and not only as a late result.

Crossbar with the lane masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar keeps the base's datapath and control.
Each lane loads its ``read_select`` with its own request's bank in every cycle and its ``read_slot`` with its own grant, so after a coalesced grant at bank ``b`` every granted lane holds select bit ``b`` and a slot.
In stage M the AND-OR of each of those lanes then passes bank ``b``'s read data into its own reorder slot.
The registered lane mask of bank ``b`` is thus already held in the lanes' select registers (lane ``l`` is in it when ``read_select[l][b]`` is set and ``read_slot[l]`` is not zero), and no mask register is added to the crossbar.
Every bank's read data already drives the AND-OR of all eight lanes in the base, so a broadcast adds no load and the read path keeps its budget of about 500 ps.

Placement
~~~~~~~~~

* The comparators, ``pair_match`` and the select of the pair ``w``, ``l`` are left to the timing-driven placer, which is expected to put them between the two windows whose keys they take. No region is set, for the reason given under Logic.
* Each ``same_request`` net goes to all 16 arbiters, with two AND-OR inputs in each.
* The grant AND-OR of each arbiter sits with its winner logic.
* The macro array, pins, power grid and clock structure are the base's, taken from its floorplan database. The floorplan comparison of the two revisions checks the pins and macros.
* The local clock trees below the branches are built of BUFx6f, where the base's are of BUFx12f. At the tree step the branch means stay where BUFx12f puts them, and on the workload the tree draws 2.2 mW less (runs r17 and r18).
* The 120 new registers are ungated and join the 16 scan chains. ``pair_match`` is on the ungated register tree. ``lane_granted`` ends loop paths and is clocked from the branch of the request registers (see Grant loop under Budgets).

Grant loop with coalescing
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the loop the final revision adds only the grant's AND-OR after the winner, in each arbiter.
For bank ``b`` and lane ``l``, with ``winner[b]`` the base's one-hot winner:

``grant[b][l] = winner[b][l] | OR over w != l of (winner[b][w] & same_request[w][l])``

These are the 16 x 8 grant bits, 8 terms each.
The flow excludes the ``xp`` cells, so a grant bit is one level of AOI22 (AOI21 for the pair that holds the winner's own bit) and a four-input NAND.
``lane_grant[l]`` stays the OR of lane ``l``'s grant bits over the 16 banks, as in the base.
The SLVT tables at SS give about 28 ps for the AOI22x1 and 42 ps for the four-input level (40 ps input slew, 3 fF).
Each winner bit also drives seven more gate inputs, one in each other lane's grant bit, about 10 ps.
We budget 80 ps, 84 ps with the derate.

The SRAM address and chip enable still come from the winner alone, but the winner's seven new loads slow those paths by the same 10 ps.
We leave the AND-OR branch unbuffered, because a buffer would put its own delay on the loop.
The paths to the SRAM pins carry the 10 ps and are checked with the loop in the final revision's timing.
Every path through a grant output gets the 84 ps, from the request registers and from the fill's row register (``bank_write``) alike.
``same_request`` reaches the AND-OR about 230 ps after the clock (a register, the select and the wire along the arbiters), while the winner of r10's worst loop path arrives 404 ps after its clock, so the matrix is not on the loop's critical path.

.. list-table::
   :header-rows: 1

   * - grant loop at SS, routed
     - ps
   * - base, r10
     - -30.5
   * - added by coalescing, with the derate
     - -84
   * - final revision on r10's implementation
     - about -115
   * - request register with the drive for its routed load (r10: SDFHx1, 154 ps clock to output into 22 fF)
     - about +75
   * - launching register clocked with the capturing one (r10: 79 ps later)
     - up to +79

This is the reserve that the base's grant loop must keep (see Grant loop under Budgets), and the two causes that r10 found are worth about 150 ps.
r10's clocks are no basis for the final revision, though, since the launching clock of that path arrives at 388 ps, over the 350 ps insertion limit.
The final revision relies on the base's tree being rebalanced within the limits, with the request registers and ``lane_granted`` on one branch.
The final revision's own build repairs its loop against the full period (``VGU_GRANT_MARGIN`` of 0), since nothing is added after it.

Pair match path
~~~~~~~~~~~~~~~

The comparators add one path that is not in the loop, from the window's choice logic through the candidate keys to ``pair_match``.

.. list-table::
   :header-rows: 1

   * - step at SS
     - ps
   * - clock to the candidate keys, derated
     - 650
   * - wire to the pair's comparators, up to about 100 um, buffered
     - 45
   * - XNOR2, then two AND levels over 14 inputs (11 bit matches, two valid bits, reset)
     - 110
   * - 5% derate on the wire and the comparator
     - 8
   * - clock derate on the launching and capturing branches below their split
     - 27
   * - setup
     - 25
   * - uncertainty
     - 27
   * - total, of 909
     - 892

The keys must arrive within 650 ps of the launching clock, which leaves 17 ps.
At 680 ps the path would be at about -13 ps once the derates are counted, and at about -73 ps with a bank number encoded from the one-hot bank.

On r10 the candidates reach the request registers' select 700 to 760 ps after the launching clock (``won_word`` at 1,086 to 1,145 ps, launched at 389 ps), and the launching registers (``oldest_slot`` in the reorder buffers) are clocked 81 ps after the capturing ones.
That launching clock is over the 350 ps insertion limit, so r10's clocks are no basis here either, and the final revision relies on the base's rebalanced tree.
The base only needed this logic to meet the select, with 7 to 25 ps to spare, so it was left in LVT and RVT.
To meet the table, the final revision's repair must take 50 to 110 ps off it with balanced clocks, or 130 to 190 ps with r10's clocks, by SLVT and sizing over its twelve or so levels.
The worst ``lost_word`` path of r10 starts at the reset register and crosses its fan-out tree (500 to 890 ps).
The keys are taken ahead of the reset clear, so that path does not reach the comparators, and the reset enters ``pair_match`` only through its fan-out tree and the comparator's AND tree.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - logic
     - count
     - cells
     - area (um2)
   * - comparators, 11 XNOR2x1 and an AND tree each
     - 112
     - 1,800
     - 270
   * - ``pair_match`` and ``lane_granted``, scan flops
     - 120
     - 120
     - 45
   * - selects of ``pair_match``
     - 28
     - 90
     - 10
   * - grant AND-OR, per arbiter and lane
     - 128
     - 640
     - 85
   * - bank numbers of the candidate keys
     - 8 x 8 bits
     - 200
     - 30
   * - buffers on the key and ``same_request`` nets, estimated
     -
     - 600
     - 50
   * - total
     -
     - 3,450
     - 490

The 490 um2 are 7% of the base's 6,911 um2, inside the 8% for which the outline was sized (7,463 um2, 45.0% with the SRAMs and taps).

The flow's synthesis of the final RTL (SRAMs left out of the areas) gives:

.. list-table::
   :header-rows: 1

   * - module
     - base (um2)
     - final revision (um2)
   * - ``vgu_request_match``
     -
     - 339.9
   * - ``vgu_bank_arbiter``, 16
     - 362.8
     - 449.5
   * - ``vgu_lane_issue``, 8
     - 2,555.9
     - 2,701.6
   * - all cells
     - 6,328.7
     - 6,900.9
   * - cell count, SRAMs included
     - 47,130
     - 51,516

The matcher and the grant AND-OR come out close to the estimate.
The windows grow by 146 um2 where 30 um2 were estimated for the keys' bank numbers.
The cell mix of the whole window changes with the new selects (fewer AO22 and AO222 cells, more two- and three-input gates), so the growth is not in the selects alone.
The final revision is thus 572 um2 (9.0%) above the base in synthesis, and about 7,480 um2 with the scan flops, 45.1% on the outline's basis.
That is above the 8% allowance but still under the 46% target.
Routed, it is expected at about 8,660 um2, 48.6%.

Fallbacks
~~~~~~~~~

* If the candidate keys cannot meet the pair match path, the registered requests are compared instead, in the grant cycle and in parallel with the round-robin pick. That needs 28 comparators in place of 112 and no ``pair_match``, but the comparison starts at the loop's own request registers and reaches the arbiters at about the same time as the winner, so the loop carries the later of the two before the AND-OR.
* If the base's loop cannot keep the 84 ps, each lane's coalesced grant can be computed the way the winner is, against a matrix of the lanes that would block it, formed at the start of the cycle from the pointer and ``same_request``. That adds no level to the loop but about 4,500 cells (about 600 um2) to the arbiters, beyond the 8% allowance.
