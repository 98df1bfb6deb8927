Grant loop and clock insertion
==============================

The final revision adds about 110 ps to the grant loop, so the base must keep at least 120 ps of setup slack on it at SS.
This table follows the loop's slack and the clock insertion delay from run to run.
The placed figures come from ``flow/report_place.tcl`` (ideal clocks, placement parasitics), and the later ones from ``flow/report_route.tcl`` (propagated clocks, with the final SPEF once there is one).
Insertion delay is the latest clock arrival at any flop or SRAM clock pin in the func mode, from ``scripts/check_clock.tcl``, and the target is 350 ps at every corner.

r09 stopped in detailed routing, so its row has no routed figures.
Its loop slack is read on the global-route database with placement parasitics, and its insertion delays on the tree after clock tree synthesis.
The loop is short of the target because its request registers are clocked about 70 ps after the issue pointers that they feed (see the r09 run record).

.. list-table::
   :header-rows: 1

   * - revision
     - stage
     - grant loop slack at SS (ps)
     - insertion delay SS / TT / FF (ps)
     - run
   * - base
     - detailed placement
     - 145.4
     - ideal clocks
     - r08
   * - base
     - global route
     - 100.1
     - 395.1 / 319.0 / 280.3
     - r09
