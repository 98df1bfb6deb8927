r13: the final revision with same-word coalescing, in the base's floorplan
===========================================================================

r13 is the first layout of the final revision.
Its sources are the base's with ``eco/01-coalescing-rtl.patch`` applied (``make final-source``), and it was built by ``make final-...`` with the base's flow, starting from r12's floorplan database: the die, rows, tracks and pins come from that database as a DEF, and the SRAM places from ``flow/base_macros.tcl``.
Its grant loop bound has no reserve (``VGU_GRANT_MARGIN`` 0), since no later revision adds to the loop.
It is the first run with the clock tree built to the plan's budget (commit 5c7f88e): synthesis and placement ran on the r11 tree's flow, and the tree step and everything after it were run again once that commit landed.

Floorplan
---------

``scripts/compare_revisions.tcl`` on the two floorplan databases::

   base: build/vgu-r12/results/2_floorplan.odb, 1388 pin shapes, 16 SRAMs
   final: build/final/vgu/results/2_floorplan.odb, 1388 pin shapes, 16 SRAMs
   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (base, r11's tree)
     - r13 (final, budgeted tree)
   * - cells at synthesis
     - 47,130
     - 51,516
   * - grant loop after placement, SS, ideal clocks (ps)
     - +120 (held to the 120 ps bound)
     - +2.0 (held to the full period)
   * - clock insertion / skew on the tree database, SS (ps)
     - 392.6 / 85.2
     - 328.2 / 44.9
   * - insertion in shift mode, SS (ps)
     - 405.9
     - 341.6
   * - hold buffers after the tree
     - 1,216
     - 3,245
   * - global route overflow, M2 usage
     - 0, 42.5%
     - 0, 46.2%
   * - grant loop at global route, SS (ps)
     - +168.1
     - +74.5
   * - worst setup at global route, SS (ps)
     - +11.3 (``lane_result_ready`` into ``slots_used``)
     - +20.2 (into ``pair_match``)

The budgeted tree balances each branch to within 6 ps of the median at SS, but branches of different clock gates still differ by up to 30 ps, and the functional hold repair took three times the buffers of r12.
The pair-match registers, which the plan budgeted with 17 ps to spare, read -294 ps on the tree database before repair (their compare inputs come from the lanes' won and lost candidates) and were repaired to +20.2 ps.
