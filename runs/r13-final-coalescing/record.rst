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

Routed result
-------------

Detailed routing took 35 minutes on 8 threads (19.4 GB peak) and stopped at 21 markers, all Rect Only on M4 and M5 of the clock nets that carry the tree's double-width rule (``clock_array_0``, ``clock_array_1``, ``clock_half_0``, ``clock_half_1``).
The final stage ran with ``SKIP_ECO=1``.
``scripts/compare_revisions.tcl`` on the two final databases::

   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

The first whole sign-off run (``-j 6``) read::

   SIGNOFF FAIL vgu_final (not signed off): 25 passed; failed: routing, drc, slack, electrical, record

with ``frozen`` (pins, pin order and outline against r12's floorplan database), ``equiv``, the benches with ``+coalescing``, ``clocks`` and ``ir`` passing.
The DRC deck found 14 M4.W.3 and 14 M5.W.3 markers (a width that is an even multiple of the minimum) on the same double-width clock wires, so the trunk rule now keeps the default width with double spacing (not yet run).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted, 5% OCV)
     - r12 (base)
     - r13 (final)
   * - setup WNS at SS (ps)
     - +5.4
     - -30.1 (13 endpoints, the fill's write data path first)
   * - hold WNS at SS / TT / FF (ps)
     - +5.0 / +2.5 / -1.8
     - -19.7 / -20.4 / -22.8 (17 endpoints at FF, ``scan_in[0]`` first)
   * - grant loop at SS, layout figures (ps)
     - +118.9
     - -12.2
   * - clock insertion at SS, func / shift (ps)
     - 390.2 / 403.5
     - 337.8 / 351.1
   * - clock skew at SS / TT / FF (ps)
     - 102.3 / 94.1 / 92.8
     - 79.0 / 69.3 / 65.9
   * - sign-off clocks check (port skew, clock slew)
     - open (45.6 ps on one register; 64.4 ps slew at TT)
     - pass (port skew 20.9 ps, clock slew 28.5 ps)
   * - pins over the 320 ps slew limit at SS
     - 7
     - 97 (worst 359.2 ps, in the fill)
   * - static IR drop, worst rail
     - 2.87%
     - 2.66%
   * - cells routed / utilization / SLVT
     - 54,675 / 45.8% / 3.2%
     - 58,213 / 47.8% / 5.5%

The budgeted tree meets its targets in func mode at every corner on the routed layout, and misses the 350 ps limit in shift mode at SS by 1.1 ps, because ``scan_clk`` reaches the mux about 13 ps after ``clk``.
The loop lost 131 ps against r12, where the plan expected 84 ps for the coalescing AND-OR: the worst loop path now ends at lane 7's ``request_entry[3]``, and r13's tree and its 3,245 hold buffers differ from r12's as well, so the share of each cause was not separated.
The scan shift check first failed (``no simulation model for ICGx3_ASAP7_75t_SL, ICGx4_ASAP7_75t_SL, ICGx5_ASAP7_75t_SL``), since the tree's balance upsizes clock gates; with every clock gate mapped to the one model it passes (16 chains, 7,946 flops, 625 shift cycles).
The four-state check passes.

Open after r13
--------------

* Setup on the fill's write data path and the grant loop, hold on scan inputs, and the slew pins are for the ECO stage, which has not completed a run.
* The clock rule at the default width, and 1.1 ps less insertion in shift mode, need the next run.
* The loop needs about 12 ps more, from the ECO or from keeping the loop's registers on one branch as the plan's budget assumes.

ECO and sign-off
----------------

The ECO stage of commit a361b5b (``runs/eco-stage/record.rst``) ran on r13's routed database and ended clean after one round: 105 cells added (hold buffers and 9 split buffers), 14 drivers upsized for slew, setup repaired by sizing and threshold swaps, the trunk rule's width set back to the default and its 9 nets rerouted, 0 router markers, 29 minutes in all.
r13's tree step is still the one of commit 5c7f88e: its clock mux is synthesis's AND2 and AO21, not the AO22 that the flow now puts in; the ECO does not touch the tree's cells.
Rerouting the trunk at the default width took 14.8 ps off the insertion at SS (337.8 to 323.0 ps in func mode, 351.1 to 336.3 ps in shift mode).
The final stage and ``make signoff-revision`` for the final revision (``SIGNOFF_ARGS=--record``, 6 threads) then read::

   SIGNOFF PASS vgu_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   layout figures: PASS
   own checks passed
   clock check passed

``make compare-revisions`` on r14's and this final database: ``COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted, 5% OCV, unless named)
     - r13 after the ECO
     - limit
   * - setup WNS at SS (ps)
     - +6.1 (into ``request_match/g_first[2].g_second[7].pair_match[2]``)
     - at least 0
   * - hold WNS at SS / TT / FF (ps)
     - +20.7 / +9.2 / +3.1
     - at least 0
   * - grant loop at SS, layout figures (ps)
     - +34.6
     - at least 0
   * - clock insertion, func mode, SS / TT / FF (ps), check-clock
     - 323.0 / 258.3 / 225.9
     - 350
   * - clock insertion, shift mode, SS / TT / FF (ps), check-clock
     - 336.3 / 268.3 / 234.1
     - 350
   * - clock skew, SS / TT / FF (ps), check-clock
     - 66.7 / 56.8 / 53.3
     - 80
   * - port register skew at SS, clock slew at TT (ps)
     - 15.3, 28.5
     - 45.5, 60
   * - worst slew at SS (ps)
     - 317.8 (0 pins over)
     - 320
   * - static IR drop, VDD / VSS
     - 2.66% / 2.59%
     - 3%
   * - router markers, DRC
     - 0, clean
     - 0, clean
   * - cells routed, SLVT share, utilization
     - 58,318, 5.64%, 47.9%
     - SLVT at most 25%; utilization is recorded, not bounded, at this stage
