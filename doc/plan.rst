VGU plan
========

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
  Each lane presents ``request_valid[l]``, ``request_bank[l][16]`` (one-hot) and ``request_word[l][7]`` from registers.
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
     - oldest complete slot moved into the result register
