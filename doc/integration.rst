VGU integration notes
=====================

These notes are for the core team that places the VGU.
The port behaviour is specified in the VGU interface document, and the structure and budgets in the VGU plan.

Views
-----

The block is hardened flat, with its 16 SRAMs inside.
The hand-off views are the GDS, the LEF abstract, a Liberty timing model for each corner, the netlist, the SPEF and the constraints by mode.
They come from the routed base.
Until the base is routed and signed off they are not available, and the figures in the README's status table say where the block stands.

Placement in the core
---------------------

* The outline is a rectangle of about 1.8:1 with its long edge north. Its size is fixed at RTL freeze and is then the same for the base and the final revision.
* The lane ports are on the north edge, lane 0 at the west end and lane 7 at the east end, so the block should sit with its north edge towards the lanes.
* The sequencer channel and ``rst_n`` are on the west edge.
* ``clk`` is at the southwest corner, where the core's clock spine ends, and the scan pins follow it along the south edge.
* The SRAM array occupies the south part of the block. The block uses M1 to M7 for signals and M8 and M9 for its supply straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - notes
   * - ``clk``
     - 909 ps
     - func
     - insertion delay inside the block at most 350 ps, skew at most 80 ps
   * - ``scan_clk``
     - 10 ns
     - shift
     - asynchronous to ``clk``; used only while ``scan_mode`` is high

The two clocks never run together.
``scan_mode`` must change only while both clocks are stopped, because the mux behind it is not glitch-free.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max)
     - output delay (max)
   * - ``lane_*``
     - 410 ps
     - 365 ps
   * - ``seq_*``, ``rst_n``
     - 455 ps
     - 455 ps
   * - ``scan_*``
     - 30% of the clock period
     - 30% of the clock period

Every input except ``lane_result_ready`` goes straight into a register, and every output comes from one.
``lane_result_ready`` also enables the lane's result register, so the lane must drive it early enough for that.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low.
One cycle low is enough.
The ports close one edge after ``rst_n`` is first sampled low, and the first transfer can happen three edges after it is first sampled high again, as the interface document gives edge by edge.
After scan shift the block must be reset before functional use.

Rules for the lanes
-------------------

The fill of a buffer half needs an element from all eight lanes, so each lane must keep its write, index and result streams independent: a write must never wait for the acceptance of an index or a result, and the acceptance of a result must never wait for a write.
A lane that breaks this can deadlock the block.

Power
-----

The block's supply pins are straps on M8 and M9, which the core's grid feeds from above.
The static IR drop inside the block is limited to 3% of the supply.
The core's own drop adds to it, so the chip's budget must leave room for both.

Scan
----

Sixteen mux-D chains of equal length (within one flop) run from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Shift mode holds ``scan_mode`` and ``scan_en`` high and ``rst_n`` high.
The SRAMs are not scanned.
Because the kit's scan flop has only an inverted output, each chain inverts at every flop whose output it takes; the chain order and the inversions come with the netlist.
