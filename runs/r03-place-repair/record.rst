r03: setup repair at placement
==============================

This run added the placement repair decided in r02: ``SDFH`` free for sizing, and one ``repair_timing -setup`` before legalization, with the grant loop bounded to 120 ps below the clock for that repair only.
The RTL had the revised lane issue window (6,403 flops), as in r01.

Result
------

Before repair the bound showed the loop 74 ps short of its target.
Repair closed it with 50 resizes, 42 of them Vt swaps::

   worst slack max -74.2
   [INFO RSZ-0094] Found 222 endpoints with setup violations.
   [INFO RSZ-0051] Resized 50 instances: 8 up, 0 up match, 0 down, 42 VT
   worst slack max 0.7

With the bound gone, the placed database reads::

   worst slack max 11.3
   tns max 0.0
   Grant loop setup slack: 144.9 ps
   SLVT share of cells                0.1 % of 39725               at most 25 %                   ok

Both targets are met at placement: WNS above -45 ps and at least 120 ps on the grant loop.
The worst loop path now runs from lane 0's request register for bank 3 to lane 1's window.
The OR over 16 banks (``OR4x1``, ``OR3x2``, 142 ps) and the grant's fanout buffer in the window (``BUFx3`` to 24 loads, 82 ps) are its largest stages, and both come from the RTL's structure.

The utilization came out at 41.7 %, below the planned 43 %, because the outline had assumed 6 % of growth from synthesis to placement.
The placed cells were in fact 0.5 % under the synthesised cells plus the scan flops, so ``VGU_PLACE_GROWTH`` is now 0 (r04).

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - WNS / TNS (ps)
     - +10.2 / 0
     - +11.3 / 0
   * - grant loop slack (ps)
     - 54.7
     - 144.9
   * - hold, ideal clocks (ps)
     - +12.3
     - +12.5
   * - SLVT share
     - 0 %
     - 0.1 %
   * - global placement overflow
     - 0.099
     - 0.0997
   * - cell and tap area
     - 5,860 um2
     - 5,776 um2
   * - utilization
     - 43.5 %
     - 41.7 % (core 225.072 x 123.120 um)

The floorplan check passed on this database.
Not checked: hold after the tree, and whether the bound over-fixes paths that the final revision leaves alone.
