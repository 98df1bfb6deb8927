r02: LVT and RVT synthesis
==========================

Synthesis mapped to LVT and RVT only.
This run used the first RTL drop (6,379 flops), before the lane issue window was revised, so its figures compare with r01 only roughly.
Placement did no setup repair.

Result
------

Setup held with ideal clocks, but the grant loop missed its target by 65 ps::

   worst slack max 10.2
   Grant loop setup slack: 54.7 ps
   g_lane[0].lane_issue/request_bank[15]$_DFF_P_/QN   g_lane[7].lane_issue/entry_pending[3]$_SDFF_PP0_/D

The worst loop path starts at lane 0's request register for bank 15 and ends in lane 7's window, so it spans the array twice.
Its stages at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
   * - request register
     - ``SDFHx1`` driving 11.5 fF
     - 109
   * - request inverter and buffer in lane 0
     - ``INVx1``, ``BUFx2``
     - 148
   * - arbiter of bank 15
     - ``OR4x1``, ``OR4x1``, ``OAI21x1``, ``NAND2x2``, ``INVx3``
     - 131
   * - lane 7's grant, the OR over 16 banks
     - ``OR4x1``, ``OR5x1``, ``OR3x2``
     - 198
   * - grant fanout in lane 7's window
     - ``INVx1``, ``BUFx3`` to 28 loads
     - 88
   * - next-state select
     - ``OA21x2``, ``AO21x1``, ``AND2x2``
     - 125

Most of the loss is in cells that repair normally sizes: the x1 scan flop and the x1 inverter after it.
The platform bars every ``SDF*`` cell from the resizer, so the swapped scan flops could not be sized at all.

Decision
--------

* Only ``SDFL*`` stays barred, so repair can size the ``SDFH`` scan flops.
* Before legalization (``PRE_DETAIL_PLACE_TCL``), ``flow/repair_place.tcl`` repairs setup once with ideal clocks, and for that repair alone bounds the grant loop to 120 ps below the clock (``VGU_GRANT_MARGIN``).

.. list-table::
   :header-rows: 1

   * - figure
     - r02
   * - WNS / TNS (ps)
     - +10.2 / 0
   * - grant loop slack (ps)
     - 54.7
   * - hold, ideal clocks (ps)
     - +12.3
   * - SLVT share
     - 0 %
   * - cell and tap area
     - 5,860 um2
   * - utilization
     - 43.5 % (core 221.184 x 120.960 um)

The early sign-off run on this database passed its constraint checks (lock, placement taps, exceptions, constrained, sdc), with one note that flow.sdc names the flow's own SDC.
