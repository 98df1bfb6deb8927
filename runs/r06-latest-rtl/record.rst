r06: latest RTL
===============

We rebuilt the committed flow from synthesis on the RTL with the revised write queue and pass sequencer (6,386 flops, 35,495 logic cells as sign-off counts them), to see whether the outline and the targets hold.
Nothing in the flow changed from r04.

Result
------

The outline did not move: the smaller netlist still rounds to the same core of 221.184 x 120.960 um, and the base placed at 42.9 %.
The write queue to pass sequencer paths that bounded r04 are gone, and the worst path is now inside lane 6's index decode::

   worst slack max 78.5
   tns max 0.0
   worst slack min 12.2
   Grant loop setup slack: 142.2 ps

.. list-table:: Ten worst setup paths
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
   * - 78.5, 81.4, 85.0, 86.6
     - ``g_lane[6].lane_issue/lookup_gather[1]``
     - ``g_lane[6].lane_issue/context_layout[2]``, ``context_remaining[2]``, ``[3]``, ``[8]``
   * - 81.9 to 86.8
     - ``command/g_entry[0].sew[1]``
     - ``g_lane[3].lane_issue/context_layout[2]``, ``[1]``, ``[0]``, ``context_fixed``, ``context_layout[3]``
   * - 88.1
     - ``g_lane[6].lane_issue/lookup_gather[1]``
     - ``g_lane[6].lane_issue/lookup_gather[0]``

The grant loop's worst path runs from lane 1's request register for bank 14 to lane 0's window:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
   * - request register
     - ``SDFHx1``
     - 94
   * - request inverter and buffer, fanout 7
     - ``INVx1``, ``BUFx2``
     - 98
   * - arbiter of bank 14
     - ``AOI21x1``, ``AND3x1``, ``AND2x2`` (fanout 10)
     - 125
   * - lane 0's grant, the OR over 16 banks
     - ``OR4x1``, ``OR5x1``, ``OR3x2``
     - 203
   * - grant fanout in lane 0's window
     - ``INVx1``, ``BUFx5`` to 28 loads
     - 94
   * - next-state select
     - ``AO21x1``, ``OR3x1``, ``OA31x2``
     - 92

As in every run, the OR that forms a lane's grant from all 16 arbiters is the largest stage, and it crosses the array.
The placement repair needed only 26 resizes this time (23 Vt swaps).

``make ci-place`` and ``make check-floorplan`` passed, and so did the early sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - WNS / TNS (ps)
     - +15.4 / 0
     - +78.5 / 0
   * - grant loop slack (ps)
     - 146.1
     - 142.2
   * - hold, ideal clocks (ps)
     - +12.4
     - +12.2
   * - SLVT share
     - 0.1 %
     - 0.1 %
   * - global placement overflow
     - 0.0985
     - 0.0987
   * - cell and tap area
     - 5,779 um2
     - 5,700 um2
   * - utilization
     - 43.2 %
     - 42.9 %
