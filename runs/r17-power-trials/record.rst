r17: power recovery of the final revision, judged at placement and at the tree
==============================================================================

Each trial below restarts from r16's final floorplan or placement and stops at the stage that it changes, on 4 threads, in a build folder of its own.
Its power is ``make final-report-power`` on that stage's database: TT Liberty, placement parasitics, and the activity that r16's sign-off run recorded on the workload.
These are estimates for comparing layouts; they read about 2.3 mW under sign-off on r16 (31.05 mW at the tree step against 33.40 mW signed off), mostly the clock tree's routed wire.
Sign-off's figure for the chosen trial comes from its own run (r18).

Data buffers at placement
-------------------------

Timing-driven global placement keeps the repairs of its first pass, made at an overflow of 0.63 with -3 ns of estimated slack: about 5,000 of r16's buffers, among them ``place10725``, the BUFx6f at x = 84 um whose two loads sit at x = 175 um (the 91 um net in lane 7's window that the r15 ECO could not mend).
We tried keeping no placement repairs (``GPL_KEEP_OVERFLOW`` 0), keeping only those of the second pass (0.3), and a denser placement (``PLACE_DENSITY`` 0.70 against 0.60).

.. list-table::
   :header-rows: 1

   * - trial
     - buffers
     - placed WNS (ps)
     - standard cells (mW)
     - flops / data buffers / other logic / inverters (mW)
   * - r16 as built
     - 6,853
     - 0.0
     - 20.71
     - 7.12 / 6.68 / 5.42 / 0.82
   * - no placement repairs kept
     - 4,969
     - -5.4
     - 22.14
     - 7.73 / 5.80 / 6.59 / 1.35
   * - second pass kept
     - 9,339
     - 0.0
     - 21.62
     - 7.13 / 7.36 / 5.15 / 1.31
   * - density 0.70
     - 6,450
     - 0.0
     - 20.61
     - 7.21 / 6.52 / 5.40 / 0.81

Without the early repairs, legalized repair put in 3,298 slew buffers, sized 1,060 cells up and swapped 3,549 to a lower threshold, and ended 1.4 mW above r16 and 5.4 ps short; with the second pass kept, that pass buffered 1,275 nets over the slew limit and the design ended 0.9 mW above r16.
The density trial shortened the wire by 2.8% (HPWL) for 0.1 mW.
None of the three goes forward: the buffers that placement keeps are buffers for slew, and they drive wire that stays.
The tree trials below keep r16's placement, and with it the long net in lane 7; we did not look for that net in these three placements.

Local clock trees
-----------------

The builder takes the root buffer for every level of the trees below the branches, so root and leaf change together (``-sink_clustering_buffer`` alone left them BUFx8).

.. list-table::
   :header-rows: 1

   * - local buffer
     - clock buffers (mW)
     - standard cells (mW)
     - branch means at SS (ps)
     - latest register at SS, tree database (ps)
   * - BUFx12f (r16)
     - 6.76
     - 31.05
     - 303.1 to 329.5
     - 
   * - BUFx8
     - 5.58
     - 29.85
     - 305.4 to 331.7
     - 
   * - BUFx6f
     - 4.68
     - 28.68
     - 301.0 to 325.7
     - 329.5
   * - BUFx4
     - 4.17
     - 28.23
     - 309.1 to 339.0
     - 341.7

BUFx6f keeps the branch means of BUFx12f and takes 2.4 mW off the tree step; BUFx4 takes 0.5 mW more but moves every branch about 11 ps later, to 341.7 ps at the latest register before routing, which leaves too little of the 350 ps limit for the routed tree and puts the registers 11 ps further behind the SRAMs that the grant loop ends at.
The final revision's settings now build the local trees of BUFx6f (``FINAL CLOCK TREE`` in ``flow/config.mk``).
A later trial on top of it, BUFx6f for the ungated branch buffers and BUFx12f for the 16 taps, took 0.16 mW more off the standard cells at the tree step (branch means 298.6 to 327.3 ps); it was run to the tree step only, and the settings do not carry it.
Hold buffers stay near r16's (3,182 against 3,135 at the tree step).

Hold buffers at the tree
------------------------

With the BUFx6f trees, repair at the tree step put in 3,182 hold buffers (0.97 mW), nearly all on the lane_write_data and lane_index input paths (``runs/r16-power-breakdown/record.rst``).
Repairing functional hold to 10 ps instead of 20 ps at that step left 2,532 (0.86 mW), 0.2 mW less in standard cells.
We did not take it forward: it saves a tenth of a milliwatt and leaves routing and the ECO with 10 ps less hold margin, where r18 already reads +4.5 ps at FF.
Holding these inputs by the tree would need their registers clocked ahead of the mean arrival that the port budgets count from, which the branch balance does not do; it was not tried.

Sizing recovery after closure
-----------------------------

``repair_timing -recover_power 100 -setup_margin 10`` on the routed database of r16's first ECO round, with its extracted parasitics, had resized 6,472 cells for 0.1% of cell area after 100 minutes and 14,400 iterations when we stopped it; it had not finished and wrote no database, so its power was not read.
At that rate it cannot be a stage of the flow, and with 0.15 mW of standard-cell leakage a threshold swap has little to recover.
