Runs
====

These are the flow runs that decided something, each with a record in its folder and, where it got that far, a picture of the placement (``placed.png``, one colour a unit, from ``make placement-map``).
All were built by ``make place`` at full size, with scan flops swapped and stitched, clock gates, OCV derates and uncertainty in.

Timing is read by ``flow/report_place.tcl`` on the detailed placement: slow corner, func mode, ideal clocks, placement parasitics.
Hold is therefore only indicative.
Overflow is the global placer's final overflow.
Area counts standard cells and taps, and utilization adds the SRAMs, over the core.
From r09 on, overflow is the global router's and DRC is the detailed router's count of violations.
r09 stopped in detailed routing, so its WNS, TNS and hold are the flow's at global route (slow corner for setup, fast for hold, global-route parasitics), and its grant loop slack is from ``flow/report_route.tcl`` with propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - grant loop (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - SLVT
   * - r01
     - SLVT open to synthesis
     - detailed placement
     - +84.1
     - 0
     - +12.3
     - 102.9
     - 0.099
     -
     - 5,771
     - 43.2 %
     - 34.8 %
   * - r02
     - LVT and RVT synthesis, first RTL drop
     - detailed placement
     - +10.2
     - 0
     - +12.3
     - 54.7
     - 0.099
     -
     - 5,860
     - 43.5 %
     - 0 %
   * - r03
     - setup repair at placement with a grant loop bound
     - detailed placement
     - +11.3
     - 0
     - +12.5
     - 144.9
     - 0.0997
     -
     - 5,776
     - 41.7 %
     - 0.1 %
   * - r04
     - outline from the calibrated placed area
     - detailed placement
     - +15.4
     - 0
     - +12.4
     - 146.1
     - 0.0985
     -
     - 5,779
     - 43.2 %
     - 0.1 %
   * - r05
     - region guide over the west strip
     - legalization failed
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - r06
     - latest RTL, flow unchanged
     - detailed placement
     - +78.5
     - 0
     - +12.2
     - 142.2
     - 0.0987
     -
     - 5,700
     - 42.9 %
     - 0.1 %
   * - r07
     - issue pointer on the grant, flow unchanged
     - detailed placement
     - +16.7
     - 0
     - +12.3
     - 146.0
     - 0.0994
     -
     - 5,812
     - 43.3 %
     - 0.3 %
   * - r08
     - reorder depth 6, rotator fix
     - detailed placement
     - +25.0
     - 0
     - +12.3
     - 145.4
     - 0.0998
     -
     - 7,021
     - 43.1 %
     - 0.2 %
   * - r09
     - designed clock tree, repair with the tree, routing
     - global route (detailed route stopped)
     - +0.4
     - 0
     - +14.6
     - 100.1
     - 0
     - 6,733 (3 iterations)
     - 8,513
     - 48.2 %
     - 2.4 %
   * - r10
     - scan inputs' hold repaired apart at 5 ps; routed, GDS, whole sign-off
     - GDS
     - -30.5
     - -376.7
     - -10.0
     - -30.5
     - 0
     - 8
     - 8,035
     - 46.6 %
     - 2.6 %
   * - r11
     - r10's placement; clock balance, SRAM clock buffers moved, loop bound after the tree
     - GDS
     - -35.6
     - -389.6
     - -23.7
     - -35.6
     - 0
     - 8
     - 8,011
     - 46.5 %
     - 2.8 % (global route)
   * - r12
     - row gap, grid, chains by clock net, scan port buffers, loop bound through every repair
     - GDS
     - +5.4
     - 0
     - -1.8
     - +118.9
     - 0
     - 0
     - 7,698
     - 45.8 %
     - 3.2 %
   * - r13
     - final revision (same-word coalescing) in r12's floorplan, budgeted clock tree
     - GDS
     - -30.1
     - -97.5
     - -22.8
     - -12.2
     - 0
     - 21
     - 8,303
     - 47.8 %
     - 5.5 %
   * - r14
     - budgeted clock tree and AO22 clock mux on r12's placement, ECO
     - GDS
     - +22.1
     - 0
     - +5.0
     - +129.5
     - 0
     - 0
     - 7,561
     - 45.3 %
     - 4.6 %
   * - r13 + ECO
     - the ECO stage on r13's routed database
     - GDS
     - +6.1
     - 0
     - +3.1
     - +34.6
     - 0
     - 0
     - 8,313
     - 47.9 %
     - 5.6 %
   * - r15 base
     - one ``make signoff`` from a clean checkout of commit 25ee9d0
     - GDS
     - +22.1
     - 0
     - +5.0
     - +129.5
     - 0
     - 0
     - 7,561
     - 45.3 %
     - 4.6 %
   * - r15 final
     - the same command's final revision: r13's placement, the current tree step, three ECO rounds
     - GDS
     - +5.0
     - 0
     - +4.2
     - +27.1
     - 0
     - 0
     - 8,306
     - 47.8 %
     - 5.7 %
   * - r16 final
     - release 1.0's final revision rebuilt for its power report (132.6 mW, 33.4 mW in standard cells)
     - GDS
     - +5.0
     - 0
     - +4.2
     - +27.1
     - 0
     - 0
     - 8,306
     - 47.8 %
     - 5.7 %
   * - r17 final
     - power trials at placement and at the tree step: placement buffering (none lower), local trees of BUFx8, BUFx6f and BUFx4 (BUFx6f kept)
     - clock tree
     - 0.0
     - 0
     - +5.1
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r18 final
     - local clock trees of BUFx6f on r16's placement, one ECO round (130.2 mW, 30.9 mW in standard cells)
     - GDS
     - +6.2
     - 0
     - +4.5
     - +36.7
     - 0
     - 0
     - 8,165
     - 47.4 %
     - 5.7 %
   * - r19 base
     - release 1.1: ``make signoff`` from a clean checkout of commit 616706c, the base repeats r15
     - GDS
     - +22.1
     - 0
     - +5.0
     - +129.5
     - 0
     - 0
     - 7,561
     - 45.3 %
     - 4.6 %
   * - r19 final
     - release 1.1: the same command, the final revision repeats r18 (130.2 mW, 30.9 mW in standard cells)
     - GDS
     - +6.2
     - 0
     - +4.5
     - +36.7
     - 0
     - 0
     - 8,165
     - 47.4 %
     - 5.7 %
   * - r21 base
     - release 1.2: shift SDC with ``scan_en`` held at the scan flops, ``make signoff`` from a clean checkout, the base repeats r19
     - GDS
     - +22.1
     - 0
     - +5.0
     - +129.5
     - 0
     - 0
     - 7,561
     - 45.3 %
     - 4.6 %
   * - r21 final
     - release 1.2: the same command, the final revision repeats r19
     - GDS
     - +6.2
     - 0
     - +4.5
     - +36.7
     - 0
     - 0
     - 8,165
     - 47.4 %
     - 5.7 %
   * - r15b final
     - release 1.0's final revision rebuilt from commit 60c2812 and signed off with release 1.2's shift SDC, repeats r15
     - GDS
     - +5.0
     - 0
     - +4.2
     - +27.1
     - 0
     - 0
     - 8,306
     - 47.8 %
     - 5.7 %
r02 ran on the first RTL drop, r01 and r03 on the revised lane issue window, r04 and r05 also on the revised command decoder and pass sequencer, r06 also on the revised write queue and pass sequencer, r07 also on the issue pointer that the grant selects, and r08 on the RTL of the trial netlist with a reorder depth of 6.
r09 started from r08's placed database.
r10 was built by ``make`` from synthesis; its WNS, TNS, hold and grant loop are read on the routed layout with the extracted SPEF, one corner a session (setup and loop at SS, hold at FF), and its DRC count is the detailed router's final count.
Its area, utilization and SLVT share are the layout figures of ``6_final.odb``.
r11 started from r10's placed database and is read the same way; r10 stays the reference run.
r12 was built by ``make`` on the frozen base with the row gap and the new grid, and is read as r10; it is the base's reference run from now on.
r13 is the final revision, built from r12's floorplan database with the budgeted clock tree, and read as r10; its DRC count is the router's 21 Rect Only markers on the double-width clock nets.
r14 started from r12's placed database, and r13 + ECO is r13's routed database after the ECO stage of commit a361b5b; both are read as r10, and both are signed off (SIGNOFF PASS).
r15 is one ``make signoff`` from a clean checkout (``runs/r15-clean-signoff/record.rst``): its base repeats r14's figures (its placed database has r14's SHA-1), and its final revision replaces r13 + ECO as the signed-off final revision; both are read as r10 and signed off (SIGNOFF PASS).
r16 rebuilt release 1.0's final revision from commit 60c2812 to read sign-off's power report (``runs/r16-power-breakdown/record.rst``); it repeats r15's figures and is signed off (SIGNOFF PASS).
r17's trials stopped at the stage that they changed; its row is the BUFx6f trial at the tree step, with the flow's figures there (``runs/r17-power-trials/record.rst``).
r18 was routed from r16's placement and read as r10 (``runs/r18-final-tree/record.rst``); sign-off passes every check but the power goal and the record of the new power figure, which stand in ``signoff/pending``.
r19 is one ``make signoff`` from a clean checkout of commit 616706c, with the locked files beside it (``runs/r19-release-1.1/record.rst``): the base repeats r15 and the final revision r18, figure for figure. The base is signed off (SIGNOFF PASS, and at ``--release``); the final revision passes every check but the power goal, which stands in ``signoff/pending``.
r20 is the same command on a fresh clone of commit 1b26405 without ``--record``; both revisions repeat r19 (``record`` passes), and it reads SIGNOFF PASS for the base and SIGNOFF OPEN, the power goal alone, for the final revision (the r19 record).
The depth trial (``runs/depth-trial/record.rst``) is no layout run: the bench's workload test at reorder depths 2 to 8 in copies of the RTL and model.
r21 is ``make signoff`` on a fresh clone, laid out from commit 7dd21d6 and signed off at commit 2589b66, whose shift SDC clocks the registers behind the clock gates (``runs/r21-shift-constraints/record.rst``); the base is signed off (SIGNOFF PASS) in both modes, and the final revision reads SIGNOFF OPEN on the power goal alone.
r15b rebuilt release 1.0's final revision (commit 60c2812 with release 1.2's shift SDC and checks) beside r21 and signed it off in both modes (``runs/r15b-shift-signoff/record.rst``, SIGNOFF PASS).
