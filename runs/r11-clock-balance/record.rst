r11: clock balance and the grant loop bound after the tree
===========================================================

r11 starts from r10's placed database and changes only the steps after the tree builder (commit e22af39), so that its clock and loop figures can be set against r10's on the same placement.

Cause
-----

On r10's tree database we traced the clock to the latest register at SS::

   130.4 ^ clock_mux/clock_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
   146.8 ^ delaybuf_26_clk/Y (BUFx12f_ASAP7_75t_SL)
     ...   (five more delay buffers, 14.4 ps each)
   233.2 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
   247.7 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
   383.5 ^ clkbuf_leaf_82_core_clock_regs/Y (BUFx8_ASAP7_75t_SL)

The builder puts the clock gates on a tree of their own and the ungated registers on another, and it pads the ungated one with a chain of seven delay buffers (about 100 ps) to match its own estimate of the gated branches.
We took the buffers off that chain one at a time on a copy of the database and read the mean arrival of each group at SS:

.. list-table::
   :header-rows: 1

   * - delay buffers left
     - ungated mean / max (ps)
     - gated mean / max (ps)
   * - 7 (as built)
     - 391.6 / 421.1
     - 366.4 / 408.6
   * - 6
     - 377.5 / 407.0
     - 366.4 / 408.6
   * - 5
     - 363.4 / 392.9
     - 366.4 / 408.6
   * - 4
     - 349.4 / 378.9
     - 366.4 / 408.6
   * - 0
     - 292.9 / 322.4
     - 367.5 / 409.7

The padding overshoots by one or two buffers, so the ungated registers arrive late on average.
The table also shows that the gated branches alone spread from 333 to 409 ps, so no change of the padding brings insertion under 350 ps; the gated branches themselves must get shorter.

Changes
-------

* ``flow/clock_sinks.tcl`` swaps the tree to SLVT first, then removes delay buffers from the chain, nearest the registers first, until the ungated mean is within half a buffer (7 ps) of the gated mean. In r11 that took one buffer::

     [INFO FLW-0963] ungated registers at a mean of 385.2 ps, gated at 366.4 ps, 7 delay buffers below the root
     [INFO FLW-0963] ungated registers at a mean of 371.1 ps, gated at 366.4 ps, 6 delay buffers below the root

* The SRAM taps are chosen after that, and each SRAM clock buffer goes halfway up its channel towards its tap, to shorten the unbuffered tap wire.
* ``flow/clock_repair.tcl`` holds the grant loop to 120 ps less than the period during the post-tree setup repair, as placement does. The bound exists only in that session. A first try reported the loop with ``report_checks -from`` and never returned (``scan_mode`` is free in the flow and selects the clock ahead of the registers), so the report was taken out.
* The session's SDC is read before the tree is finished, so that the balance sees the same clock definitions as the repair; the first try measured without it and read means 100 ps lower.

Results up to global route
--------------------------

.. code-block:: text

   [INFO FLW-0964] hold slack of 7826 scan inputs by 5 ps bin: -30 79 -25 55 -20 110 -15 159 -10 233
     -5 347 0 942 5 1660 10 932 15 1568 20 545 25 432 30 764
   [INFO RSZ-0032] Inserted 1798 hold buffers.      (functional, 20 ps)
   [INFO RSZ-0032] Inserted 2592 hold buffers.      (scan inputs, 5 ps)
   [INFO RSZ-0032] Inserted 832 hold buffers.       (global route, 5 ps)

Fewer scan inputs start below -30 ps than in r10 (79 against 191), since the two halves of the tree now arrive closer together.
Global routing had no overflow (demand 41.3% on M2 down to 9.1% on M7), and the flow read setup +0.9 ps and hold +4.1 ps.

``make check-clock`` on the tree database (placement parasitics), against r10's tree on the same placement:

.. list-table::
   :header-rows: 1

   * - figure at SS, func mode
     - r10
     - r11
   * - insertion delay (ps)
     - 414.2
     - 400.1
   * - skew (ps)
     - 94.4
     - 80.4
   * - SRAM arrivals (ps)
     - 376.3 to 414.2
     - 359.7 to 400.1
   * - worst slew at an SRAM clock buffer input (ps)
     - 146.6
     - 133.5

The grant loop at global route (``flow/report_route.tcl`` on ``5_1_grt.odb``, placement parasitics) went from 62.8 ps in r10 to 75.8 ps.
Its worst path in r11 starts on a request register whose output carries three hold buffers (92 ps) in front of the arbiter, which the repair at global route added without the loop bound.

Routed result
-------------

Detailed routing reached the same 8 SRAM-pin markers by iteration 8 and stopped at 30 (1 hour 40 minutes on 8 threads).
On the routed layout r11 is worse than r10, not better:

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - r10
     - r11
   * - setup WNS / TNS at SS (ps)
     - -30.5 / -376.7 (46 endpoints)
     - -35.6 / -389.6 (34 endpoints)
   * - hold WNS at FF (ps)
     - -10.0 (39 endpoints)
     - -23.7 (61 endpoints)
   * - grant loop at SS (ps)
     - -30.5
     - -35.6
   * - clock insertion / skew at SS (ps)
     - 408.9 / 102.3
     - 429.1 / 129.3
   * - clock insertion / skew at TT (ps)
     - 331.9 / 90.4
     - 352.2 / 116.2
   * - worst slew at an SRAM clock buffer input, SS (ps)
     - 152.3
     - 226.6
   * - sign-off
     - OPEN, 24 passed
     - OPEN, 24 passed

The latest sinks are now lane 5's word registers (429.1 ps), on ``clkbuf_leaf_30_core_clock_regs``, whose input sees 213.9 ps of slew at SS.
That buffer hangs on a tap net that also feeds SRAM clock buffers, and with those buffers moved halfway up their channels the routed tap nets are longer and slower (222 to 227 ps of slew at the SRAM buffer inputs, against 152 ps in r10).
So the move of the SRAM clock buffers undid the gain of the balance, which the tree database had not shown, since its placement estimate models the tap wires as ideal Steiner trees.
The grant loop bound did not help either: the worst loop path (lane 6's ``request_bank[9]``, now an SDFHx1 in SLVT) starts 48 ps later than its capture register (341.8 against 293.2 ps).
The FF hold misses are now led by scan input ports (``scan_in[9]`` to an SI pin, -23.7 ps), which the 5 ps margin left short once the tree moved.

The whole sign-off run on r11 (``-j 8``, 15 minutes) read::

   SIGNOFF OPEN vgu (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical

with 105 pins over the slew limit at SS (r10: 61), the same IR drop (10.9% and 8.5%), and 24 port registers more than 45.5 ps from the mean arrival at every corner.

Decision
--------

r10 stays the reference run of the base, and the README and ``runs/signoff.csv`` keep its figures.
The flow in the repository is r11's; the next run should give each SRAM its tap buffer at the tap on the register tree, so that no leaf buffer shares a long tap wire, and keep the balance step.
Setup, hold and slew on the routed layout need the ECO stage either way.
