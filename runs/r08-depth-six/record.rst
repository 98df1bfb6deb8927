r08: reorder depth 6
====================

The first synthesis counted 40,345 cells at a reorder depth of 4, well under the planned 50,000, so we synthesized the same RTL at depths 6 and 8 (47,249 and 54,500 cells) and set the depth to 6, which comes nearest.
The run also carries the fill rotator with its stages in separate blocks.
The flow is unchanged from r07, so the outline follows the larger synthesis count.

Result
------

Synthesis gave 7,826 flops.
The outline grew to a core of 232.848 x 127.440 um (1.800:1) and the west strip to 51.1 um.
Repair before legalization needed the same kind of work as in r07::

   worst slack max -81.4
   [INFO RSZ-0051] Resized 139 instances: 19 up, 0 up match, 0 down, 120 VT
   worst slack max 0.1

After detailed placement::

   worst slack max 25.0
   tns max 0.0
   worst slack min 12.3
   Grant loop setup slack: 145.4 ps

The worst loop paths still end on the issue pointer registers, which the grant selects::

   145.4  g_lane[3].lane_issue/request_bank[10]  ->  g_lane[1].lane_issue/issue_pointer[1]
   152.4  g_lane[3].lane_issue/request_bank[10]  ->  g_lane[1].lane_issue/request_bank[12]
   269.0  g_lane[1].lane_issue/request_bank[15]  ->  g_bank[15].sram/macro/addr_in[1]

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (depth 4)
     - r08 (depth 6)
   * - cells (placed, fill and taps aside)
     - 40,013
     - 47,048
   * - flops
     - 6,386
     - 7,826
   * - WNS / TNS (ps)
     - +16.7 / 0
     - +25.0 / 0
   * - grant loop slack (ps)
     - 146.0
     - 145.4
   * - utilization
     - 43.3 %
     - 43.1 %
   * - SLVT share
     - 0.3 %
     - 0.2 %
   * - scan chains
     - 16 of 399 to 400
     - 16 of 489 to 490

The floorplan check passed on this database.
Not checked: anything after placement (clock tree, hold with propagated clocks, routing).
