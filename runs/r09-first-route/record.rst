r09: first routed run
=====================

We took the r08 placed database (reorder depth 6, 7,826 flops) through a designed clock tree, timing repair with the tree and global routing, and stopped detailed routing when it could not converge in the time left.
The RTL had changed after r08's synthesis, so the stages ran with ``make -o`` on the r08 stamps, and nothing before the tree was rebuilt.
The flow files changed after the tree and the global route were built (names of the SRAM clock buffers, the hooks after global routing, the layer derating), so a plain ``make`` now starts again from the tree.

Clock tree
----------

The tree is built in three parts by ``flow/clock_trunk.tcl`` (before the tree builder) and ``flow/clock_sinks.tcl`` (after it):

* a trunk of three ``BUFx16f`` on a straight line from the clock mux at the south-west corner to the centre of the registers above the SRAM array, at (105.2, 84.5) um, its nets under a double-width, double-spacing rule on M4 to M7,
* the builder's H-tree of ``BUFx12f`` from there, with local clusters of 20 sinks within 40 um, and ICG clusters of 16 within 60 um,
* one ``BUFx12f`` beside each SRAM clock pin, tapping the register tree at the nearest buffer input whose arrival is 30 to 55 ps ahead of the mean register arrival.

The SRAM clock pins are taken off before the builder runs, so they are on the register tree and not on a macro tree of their own.
The fill rotator's row gate drove 519 registers spread over the array width, and the builder delayed the other branches to match the deep tree below it (eleven delay buffers, about 160 ps, on the paths we traced in a trial).
It is cloned into eight gates of about 65 registers each, which took the 99th percentile of the register arrivals in the trials from 444 to 371 ps at SS.
After the tree, 1,220 clock cells (buffers, gates, the mux cells) went to SLVT, and the flops stayed LVT.
In the last trial the clock reached the end of the trunk (the first buffer below it) 131 ps after the clock pin at SS, where the VGU plan (Clock tree) allows the trunk 80 ps.

Two faults were found on the way:

* The builder skips any net that an inserted buffer drives, so the first trial, on r07's database, built no tree on the root (1,586 sinks on one net, 580 ps of latency).
  The trunk buffers are now marked as netlist cells.
* The flow SDC leaves ``scan_mode`` free, so the clock mux's gates infer clock-gating checks on it, and the hold side was 4.8 ns short at the fast corner.
  Repair spent over 20 minutes on it in the first trial.
  ``scan_mode`` drives only the mux select and changes only with both clocks stopped, so ``constraints/vgu_flow.sdc`` now has a false path from it.

``scripts/check_clock.tcl`` measured the tree on ``4_cts.odb`` with placement parasitics (``make check-clock``), for every one of the 7,826 flop and 16 SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion delay (ps)
     - skew (ps)
     - SRAM arrivals (ps)
     - verdict
   * - func, slow
     - 395.1
     - 82.5
     - 365.2 to 395.1
     - fail
   * - func, typical
     - 319.0
     - 73.8
     - 291.1 to 319.0
     - pass
   * - func, fast
     - 280.3
     - 71.4
     - 252.2 to 280.3
     - pass
   * - shift, slow
     - 408.3
     - 82.5
     - 378.4 to 408.3
     - fail
   * - shift, typical
     - 328.9
     - 73.8
     - 301.0 to 328.9
     - pass
   * - shift, fast
     - 288.4
     - 71.4
     - 260.4 to 288.4
     - pass

The check failed at the slow corner on its own, and it also failed on purpose with the skew limit lowered to 5 ps at the typical corner (``make check-clock-bad``)::

   skew                   73.8 ps (limit 5)
   FAIL: skew 73.8 ps is over 5 ps
   [ERROR FLW-0972] clock check failed, func mode, typical corner

The slow corner misses the 350 ps target by 45 ps at the SRAMs and by 42 ps at the latest register (392.3 ps, ``g_lane[7].lane_issue/read_select``).
``cts.png`` shows the cause: the gated groups (blue) arrive early and the ungated registers (orange, red) late.
The builder balances the branches with its own delay model and put 31 delay buffers on the ungated ones, and with the timer's delays at the slow corner that padding overshoots by about 50 ps.
We did not measure how much of this the SLVT swap adds, since the builder's model knows only LVT.
The SRAM taps for banks 14 and 15 are 56 and 68 um from their buffers, on unbuffered wire (136 ps of slew at the buffer input).

Repair with the tree
--------------------

``flow/clock_repair.tcl`` reads the flow SDC again with ``clock_tree_built`` set, repairs setup and hold at both corners with a hold margin of 20 ps, and legalizes::

   worst slack max -83.8
   worst slack min -67.1
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8072 hold buffers.
   worst slack max 4.5
   worst slack min -15.1

Most of the hold buffers sit on the scan inputs: every SI pin is driven straight from the previous flop's QN, and 7,800 of these short paths were under the 20 ps margin.
The rest are on the SRAM inputs, which need 50 ps of hold.

Global route
------------

Signals on M2 to M7 (M1 for pin access), clocks on M4 to M7, the platform's 0.25 capacity adjustment.
The first global route ran but stopped in our own report hook (``sta::corners`` does not exist), so it was run again.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3983619       1029682           25.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 713860 um
   [INFO RSZ-0032] Inserted 207 hold buffers.
   tns max 0.0
   worst slack max 0.4
   worst slack min 14.6

There was no overflow at any stage, so the congestion map decided nothing and is not kept.
Setup was met (+0.4 ps at the slow corner) and hold was +14.6 ps at the fast corner (an SRAM write data pin), so we started detailed routing.

Detailed route
--------------

Detailed routing did not converge in the time left, and we stopped it after three iterations::

   [INFO DRT-0199]   Number of violations = 33322.     (iteration 0, 20 min)
   [INFO DRT-0199]   Number of violations = 7339.      (iteration 1, 23 min)
   [INFO DRT-0199]   Number of violations = 6733.      (iteration 2, 20 min)

After iteration 1 the violations were mostly on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    159      0     82      0
   EOL                  0    563      0    140      0    118      0     13
   Metal Spacing       86    178      0    836      0    157      0     18
   Short                0    502     16    256      2    163      1     14
   eolKeepOut           0   2481      0    461      0    562      0     66

The router's wire use (117 mm on M2, 188 mm on M3, 142 mm on M4, 14 mm on M7) follows the global route, which put 37 and 35 % of the capacity of M2 and M3 to use and 4 % of M7's, so the violations sit where the wires are.
The platform derates every layer by the same 0.25, which left M2 and M3 without overflow but too full for the router's end-of-line rules.
We tried a stronger derating of M2 and M3 on ``4_cts.odb`` with global routing alone (no repair), and ``flow/route_layers.tcl`` now sets it for the next run:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, 0.25 everywhere
     - demand, M2 0.55 and M3 0.45
   * - M2
     - 241,546 (36.5 %)
     - 155,217 (42.4 %)
   * - M3
     - 310,815 (35.4 %)
     - 242,007 (40.4 %)
   * - M4
     - 210,519 (31.1 %)
     - 259,713 (38.4 %)
   * - M5
     - 143,581 (20.1 %)
     - 225,456 (31.6 %)
   * - M6
     - 99,060 (19.4 %)
     - 137,751 (27.0 %)
   * - M7
     - 24,161 (4.4 %)
     - 52,611 (9.7 %)
   * - overflow
     - 0
     - 0
   * - wire length
     - 713,860 um
     - 747,821 um

The demand on M2 falls by a third and on M3 by a fifth, for 5 % more wire and no overflow.
Whether the router then converges, and what the longer wires do to timing, is for the next run to show.
We did not look at where the violations sit, since the router writes its marker file only every fifth iteration.

The instances that the SRAM clock step created (``sram_clock_N``) had the names of their own nets, and the sign-off netlist reader stops on that.
``flow/detail_route.tcl`` now renames any such instance before detailed routing, and the step names them ``sram_clock_buffer_N``.

Sign-off on the global-route database
-------------------------------------

With no routed database, we ran the whole sign-off on ``5_1_grt.odb`` (renamed as above) with ``-D stage=5_1_grt_named``.
Everything that needs the netlist alone passed: design, bench, coverage, mutants, gatesim on both netlists, size, equiv, rtl, structure (with the sequencer's unused bits listed), crossings, placement, macros and goals (``bench_gather256_cycles`` 72 of 80, ``bench_peak_elements_per_cycle`` 16).
The timing, power and drop checks could not run, since extraction finds no routed wire, and routing, drc and lvs fail for want of wires and a GDS.
grid found 2,306 supply pins of buffers from the global-route repair on no net, because ``global_connect`` only ran in the final report, which the run never reached.
``flow/global_route.tcl`` now connects them before the database is written.
Each of these stands in ``signoff/pending``, and with them the verdict is::

   SIGNOFF OPEN vgu (not signed off): 14 passed; open: grid, routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The whole run on ``6_final.odb`` and its GDS, as ``make signoff`` makes it, was not reached.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (placed)
     - r09 (global route)
   * - setup WNS / TNS at SS (ps)
     - +25.0 / 0 (ideal clocks)
     - +0.4 / 0
   * - hold at FF (ps)
     - +12.3 (ideal clocks)
     - +14.6
   * - grant loop slack at SS (ps)
     - 145.4 (ideal clocks)
     - 100.1
   * - clock insertion, SS / TT / FF (ps)
     - ideal
     - 395.1 / 319.0 / 280.3
   * - clock skew, SS / TT / FF (ps)
     - ideal
     - 82.5 / 73.8 / 71.4
   * - hold buffers
     - 0
     - 8,279
   * - global route overflow
     - not routed
     - 0
   * - detailed route violations
     - not routed
     - 6,733 after 3 iterations

The WNS, TNS and hold at global route are the flow's, with global-route parasitics.
The grant loop figure is from ``flow/report_route.tcl`` on ``5_1_grt.odb`` with propagated clocks and placement parasitics.
Its worst path runs from lane 6's request register for bank 8 to lane 1's issue pointer, whose clock arrives 70 ps earlier (378.4 against 308.5 ps), so the skew takes about 37 ps of the loop after pessimism removal.
The loop is 20 ps short of the 120 ps that the final revision needs.
Balancing the lane windows' clocks, or the skew fix below, should give most of it back.

Not checked
-----------

* No routed timing, extracted parasitics, power, IR drop, DRC, LVS or antenna check: the run did not reach them.
* The clock tree was measured with placement parasitics only.
* ``flow/final_rc.tcl``, ``flow/final_timing.tcl``, ``flow/routed_map.py``, ``flow/report_route.tcl`` with a SPEF, and the ``route``, ``final`` and ``signoff`` targets have not run yet.
* ``flow/route_layers.tcl`` was judged by global routing alone, without repair or detailed routing.
* The signoff clock checks (60 ps of clock-pin slew at typical, port registers near the mean arrival) did not run. ``check_clock.tcl`` saw 16 clock gate clock pins of the reorder slots above 60 ps at the typical corner (up to 82 ps).

Next
----

* Routing: derate M2 and M3 more at global route, as above.
* Skew and insertion: fewer delay buffers on the ungated branches, which arrive about 50 ps late at SS. The SRAM taps should come from a branch near each SRAM pair, with a buffer on the long tap wire.
* Hold: 7,800 scan paths took a buffer each at the 20 ps margin. Stitching each chain so that consecutive flops share a leaf cluster, or a smaller margin on SI pins, would save most of them.
