Grant loop and clock insertion
==============================

The base's target is 120 ps of setup slack on the grant loop at SS, so that the final revision's coalescing fits.
The final revision compares the lanes' words a cycle ahead and adds only an AND-OR after the winner to the loop (about 84 ps at SS with the derates; the VGU plan, Final revision), and its own target is setup met.
This table follows the loop's slack and the clock insertion delay from run to run, for both revisions.
The placed figures come from ``flow/report_place.tcl`` (ideal clocks, placement parasitics), and the later ones from ``flow/report_route.tcl`` (propagated clocks, with the final SPEF once there is one).
Insertion delay is the latest clock arrival at any flop or SRAM clock pin in the func mode, from ``scripts/check_clock.tcl``, and the target is 350 ps at every corner.

Rows at global route read the loop on the global-route database with placement parasitics and propagated clocks, and their insertion delays on the tree database with placement parasitics.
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
   * - base
     - global route
     - 62.8
     - 414.2 / n.a. / n.a. (tree database)
     - r10, commit dd21b1d
   * - base
     - routed, extracted
     - -30.5
     - 408.9 / 331.9 / 293.2
     - r10, commit dd21b1d
   * - base
     - global route
     - 75.8
     - 400.1 / n.a. / n.a. (tree database)
     - r11, commit e22af39
   * - base
     - routed, extracted
     - -35.6
     - 429.1 / 352.2 / n.a.
     - r11, commit e22af39
   * - base
     - global route
     - 168.1
     - 392.6 / 320.0 / 284.1 (tree database)
     - r12, commit b5044b3
   * - final
     - global route
     - 74.5
     - 328.2 / 263.3 / 230.1 (tree database)
     - r13, commit 5c7f88e
   * - base
     - routed, extracted
     - 118.9
     - 390.2 / 319.3 / 284.6
     - r12, commit b5044b3
   * - final
     - routed, extracted
     - -12.2
     - 337.8 / 273.3 / 241.0
     - r13, commit 5c7f88e
   * - base
     - routed, extracted, before the ECO
     - 122.6
     - 324.9 / 261.4 / 230.3
     - r14, commit 104ae50
   * - base
     - routed, extracted, after the ECO
     - 129.5
     - 324.9 / 261.4 / 230.2
     - r14, ECO of commit a361b5b
   * - final
     - routed, extracted, after the ECO
     - 34.6
     - 323.0 / 258.3 / 225.9
     - r13, ECO of commit a361b5b
   * - base
     - routed, extracted, after the ECO
     - 129.5
     - 324.9 / 261.4 / 230.2
     - r15, ``make signoff`` from a clean checkout of commit 25ee9d0
   * - final
     - routed, extracted, after the ECO
     - 27.1
     - 327.2 / 261.8 / 228.5
     - r15, ``make signoff`` from a clean checkout of commit 25ee9d0
   * - final
     - routed, extracted, after the ECO
     - 27.1
     - 327.2 / 261.8 / 228.5
     - r16, release 1.0's final revision rebuilt from commit 60c2812
   * - final
     - routed, extracted, after the ECO
     - 36.7
     - 313.4 / 250.5 / 220.6
     - r18, local clock trees of BUFx6f on r16's placement
   * - base
     - routed, extracted, after the ECO
     - 129.5
     - 324.9 / 261.4 / 230.2
     - r19, ``make signoff`` from a clean checkout of commit 616706c (release 1.1)
   * - final
     - routed, extracted, after the ECO
     - 36.7
     - 313.4 / 250.5 / 220.6
     - r19, ``make signoff`` from a clean checkout of commit 616706c (release 1.1)
   * - base
     - routed, extracted, after the ECO
     - 129.5
     - 324.9 / 261.4 / 230.2
     - r21, ``make signoff`` from a clean checkout, release 1.2
   * - final
     - routed, extracted, after the ECO
     - 36.7
     - 313.4 / 250.5 / 220.6
     - r21, ``make signoff`` from a clean checkout, release 1.2
   * - final
     - routed, extracted, after the ECO
     - 27.1
     - 327.2 / 261.8 / 228.5
     - r15b, release 1.0's final revision rebuilt from commit 60c2812, signed off with release 1.2's shift SDC
Wire model
----------

The loop read +145 ps after placement and -30.5 ps routed in r10.
We compared the wire capacitance that each stage's estimate gives the loop's nets (the request registers' outputs and the inverters after them, 254 nets with over 0.5 fF) with the extracted SPEF of r10's routed layout:

.. list-table::
   :header-rows: 1

   * - estimate
     - total wire capacitance (fF)
     - extracted over estimate, total
     - median over the nets
   * - placement (``estimate_parasitics -placement``)
     - 1,066.9
     - 1.22
     - 1.10
   * - global route (``estimate_parasitics -global_routing``)
     - 1,236.7
     - 1.05
     - 1.01
   * - extracted (``6_final.spef``)
     - 1,302.5
     - 1.00
     - 1.00

The longest request nets are undercounted most, by up to a factor of two (lane 3's ``_0149_``: 8.6 fF estimated at placement, 21.0 fF extracted), because routing detours round the array.
From r12 on, the repairs at placement and after the tree scale the signal wire model by 1.22 (``VGU_PLACE_WIRE_SCALE``), and global route keeps its own estimate, which is within 5% of the extraction.

