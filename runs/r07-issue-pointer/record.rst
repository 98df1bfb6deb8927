r07: issue pointer on the grant
===============================

The lane issue window now prepares its issue pointer for both outcomes of the grant and lets the grant select, so that a half can be released one cycle after its last grant.
That puts the issue pointer registers on the grant loop.
We rebuilt the committed flow from synthesis on that RTL (6,386 flops, 36,371 logic cells as sign-off counts them), with nothing else changed.
Its database is the one in ``build/vgu/results``.

Result
------

Before repair the bound showed the loop 175 ps short of its 120 ps target, so 55 ps short of the clock itself, against 74 to 108 ps short of the target in r03 to r06.
Repair needed 134 resizes where r06 needed 26::

   worst slack max -174.7
   [INFO RSZ-0051] Resized 134 instances: 20 up, 0 up match, 0 down, 114 VT
   worst slack max 0.4

After placement::

   worst slack max 16.7
   tns max 0.0
   worst slack min 12.3
   Grant loop setup slack: 146.0 ps

.. list-table:: Ten worst setup paths
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
   * - 16.7, 28.9
     - ``command/g_entry[0].count[8]``
     - ``g_lane[6].lane_issue/issue_pointer[1]``, ``[2]``
   * - 21.4
     - ``g_lane[7].lane_issue/lookup_gather[1]``
     - ``g_lane[7].lane_issue/context_layout[2]``
   * - 25.6 to 50.8
     - ``command/g_entry[0].count[8]``
     - ``g_lane[6].lane_issue/context_remaining[8]``, ``context_limit[5]``, ``context_layout[2]``, ``context_remaining[0]``, ``context_limit[4]``, ``context_remaining[6]``, ``gather_pointer[2]``

The worst path starts at the gather table's count in the command decoder, at the west edge, whose ``SDFHx2`` drives 27.6 fF of wire to lane 6 in 164 ps, and then passes 11 cells of lane 6's gather bookkeeping (among them ``OA211x2``, ``OR3x1``, ``OA21x2``, ``NAND3x1``, ``AO211x2``, ``AO21x1``, ``XNOR2x2`` and ``AO221x1``).

The grant loop's worst path now ends in an issue pointer, from lane 0's request register for bank 4 to lane 1's window:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
   * - request register and its wire buffer
     - ``SDFHx1``, ``BUFx3`` (20.7 fF)
     - 111
   * - request inverter in lane 0
     - ``INVx1`` (SLVT)
     - 74
   * - arbiter of bank 4
     - ``AOI21x1`` (SLVT), ``AO31x2``, ``AND2x2``
     - 131
   * - lane 1's grant, the OR over 16 banks
     - ``OR4x1``, ``OR3x4`` (SLVT)
     - 85
   * - issue pointer select and update
     - ``AND4x1``, ``INVx1``, ``AO221x1``, ``OR2x2``, ``OA211x2``, ``AO21x1``, ``NAND2x1``
     - 298

The select after the grant is now six cells deep, where the window's other registers take one to three.
It meets the target here only through repair, with Vt swaps on the arbiter and the grant OR; precomputing the two pointer values fully, so that the grant drives one mux as it does for the request, would give the slack back.

``make ci-place`` and ``make check-floorplan`` passed, and so did the early sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - WNS / TNS (ps)
     - +78.5 / 0
     - +16.7 / 0
   * - grant loop slack (ps)
     - 142.2
     - 146.0
   * - hold, ideal clocks (ps)
     - +12.2
     - +12.3
   * - SLVT share
     - 0.1 %
     - 0.3 %
   * - global placement overflow
     - 0.0987
     - 0.0994
   * - cell and tap area
     - 5,700 um2
     - 5,812 um2
   * - utilization
     - 42.9 %
     - 43.3 %
